# Place and route, run 12 (FIFO flags as Gray comparisons, scrub syndrome registered)

Netlist: `make synth` of commit 845ac06. Seeds 1, 2 and 4 by `make pnr-release BUILD=...
PNR_THREADS=2 SEEDS="1 2 4" SEED=1 RELEASE_JOBS=3` (the table's first row is seed 1 only because of
`SEED=1`); the committed seed 3 was routed by `make pack-ci` in the CI dry run of the same commit,
with `--timing-allow-fail`, so no crossing or triplication check ran on it.

| Seed | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Hold | Crossings | Triplication |
|---|---|---|---|---|---|---|---|
| 3 (committed, CI dry run) | 68.84, fails | 68.37 | 77.89 | 80.67, fails | not checked | not run | not run |
| 1 | 74.09, fails | 75.98 | 83.51 | 87.46, fails | met | pass | pass |
| 2 | 71.55, fails | 65.33 | 84.67 | 70.39, fails | met | pass | pass |
| 4 | 76.31, met | 67.99 | 80.12 | 82.56, fails | met | pass | pass |

Against run 11 (committed seed corr_clk 73.51, sram_clk 82.93 to 94.19 MHz) the change did not
raise sram_clk: its range fell to 70.39 to 87.46 MHz. The extra Gray copies (two pointer-sized
registers a copy and side in each of three FIFOs) are the likely cost, but the worst paths of this
run were not read before the session's end, so the cause is open. Seed 4 meets corr_clk again.
