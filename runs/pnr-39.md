# Place and route, run 39 (word counts without reset, falling-edge front-end inputs)

Netlist: `make synth` of commit 557225a. Against run 38 the SRAM word counts have no reset (commit
827f19b), the control block keeps `CAPTURE_COUNT` at 0 for a capture command that never arrived, and
the front-end input registers sample on the falling edge of fe_clk in their I/O cells
(`runs/fe-budget-1.md`). 53,454 LUT4 and 47,056 flip-flops. `make pnr-release BUILD=...
RELEASE_JOBS=4 PNR_THREADS=2`, with the front-end input budget check in each seed's report.

Tests on this RTL (commit 557225a): `make lint`, `make -j4 sim` (25 of 25 scenarios, with
sram_reset_count and spi_timing), `make stop-test`, `make fifo-test`, `make scrubber-test` and
`make flow-test` pass.

```
| seed3 | yes | 82.77 of 75.00 | 73.44 of 50.00 | 114.82 of 40.92 | 119.15 of 120.00 FAIL | met | pass | pass | pass | FAIL |
| seed1 | yes | 91.38 of 75.00 | 73.48 of 50.00 | 103.80 of 40.92 | 128.55 of 120.00 | met | pass | pass | pass | pass |
| seed2 | yes | 84.86 of 75.00 | 70.44 of 50.00 | 111.02 of 40.92 | 127.29 of 120.00 | met | pass | pass | pass | pass |
| seed4 | yes | 80.19 of 75.00 | 62.44 of 50.00 | 110.05 of 40.92 | 126.01 of 120.00 | met | pass | pass | pass | pass |
The committed placement FAILS, 3 of 3 other placements pass.
```

| Seed | Placer wire length | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Run 38 (corr, sram) |
|---|---|---|---|---|---|---|
| 1 | 323,526 | 91.38 | 73.48 | 103.80 | 128.55 | 93.32, 113.53 |
| 2 | 304,981 | 84.86 | 70.44 | 111.02 | 127.29 | 87.93, 130.33 |
| 3 | 336,078 | 82.77 | 73.44 | 114.82 | 119.15 | 92.89, 116.12 |
| 4 | 317,513 | 80.19 | 62.44 | 110.05 | 126.01 | 85.93, 114.40 |

Hold, the crossing check (2,040 crossings, 0 failures), the triplication check (749 local
triplicated registers, 13,050 flip-flops) and the front-end input budget check (6 of 6 pins in
input registers on the falling edge, setup margin 4.595 ns, hold margin 7.088 ns, register to fabric
7.175 to 7.642 ns) pass on all four seeds. Utilization: 53,454 LUT4 (63.9 %), 47,056 flip-flops
(56.3 %), 108 DP16KD (51.9 %), 24 MULT18X18D, 152 I/O.

![placement of seed 1](pnr-39-placement.png)

## Outcome

Seeds 1, 2 and 4 meet every clock. Seed 3, committed until this run, misses sram_clk by 0.7 % on
the replay state, the path that known issue 21 lists for its six LUT levels:

```
seed 3 sram_clk: replay_b_fifo write_copy[0].held (14,25) -> wr_in_reset (17,25) -> replay_a_in_reset
                 (21,20) -> replay_start_register vote (22,15) -> replay_busy -> replaying_register
                 8.39 ns, 6.68 ns routing, 6 LUTs
seed 1 sram_clk: side_b.controller.issue_we_n -> sram_b_we_n output cell   7.78 ns, 7.22 ns routing
seed 1 corr_clk: front.control_reset_copies.copy_c -> replica_source.first_index CE   10.94 ns
```

Seed 1 becomes the committed seed (`SEED` in the Makefile), because it meets every clock with the
largest least margin of the four (sram_clk 7.1 %, corr_clk 21.8 %), and `make pnr-release` then
passes with the committed seed and two of three others. The choice follows this run; seed 3's miss
stays in the table and in the known issues. The path of seed 3 was not changed: registering the
replay FIFOs' in-reset levels lowered sram_clk on every seed in run 25.

Not run on this netlist: `make ooc` of the SRAM units and the control block.
