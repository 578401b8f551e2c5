# Place and route, run 37 (registered zero syndrome)

Netlist: `make synth` of commit 0ed1c9a, run 36's RTL with the zero syndrome of each SRAM side
registered beside its high-syndrome flag (`rtl/io/sram_side.sv`). 53,392 LUT4 and 47,014 flip-flops.
`make pnr-release BUILD=... RELEASE_JOBS=4 PNR_THREADS=2`. The later commits up to dc8d466 change tests,
the model's self-check and documents only, so this is the RTL of dc8d466.

Tests on this RTL (commit dc8d466): `make lint`, `make model-test` (62 unit tests, self-check 751,532
checks), `make -j4 sim` (23 of 23 scenarios) and `make stop-test` (the eight rows). All pass.

| Seed | Wire length | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Run 36 |
|---|---|---|---|---|---|---|
| 3 (committed) | 318,823 | 75.18 | 66.87 | 104.18 | 129.82 | 95.14, 127.78 |
| 1 | 312,733 | 89.33 | 71.12 | 103.56 | 122.07 | 84.47, 119.19 |
| 2 | 332,945 | 88.85 | 68.01 | 96.32 | 117.98 | 90.55, 131.23 |
| 4 | 307,944 | 82.49 | 71.55 | 97.64 | 135.67 | 83.76, 119.06 |

```
| seed3 | yes | 75.18 of 75.00 | 66.87 of 50.00 | 104.18 of 40.92 | 129.82 of 120.00 | met | pass | pass | pass |
| seed1 | yes | 89.33 of 75.00 | 71.12 of 50.00 | 103.56 of 40.92 | 122.07 of 120.00 | met | pass | pass | pass |
| seed2 | yes | 88.85 of 75.00 | 68.01 of 50.00 | 96.32 of 40.92 | 117.98 of 120.00 FAIL | met | pass | pass | FAIL |
| seed4 | yes | 82.49 of 75.00 | 71.55 of 50.00 | 97.64 of 40.92 | 135.67 of 120.00 | met | pass | pass | pass |
The committed placement passes, 2 of 3 other placements pass.
```

Hold, the crossing check (2,034 crossings, 0 failures) and the triplication check (747 local
triplicated registers, 13,011 flip-flops) pass on all four seeds. Utilization: 53,392 LUT4 (63.8 %),
47,014 flip-flops (56.2 %), 108 DP16KD (51.9 %), 24 MULT18X18D, 152 I/O.

The placement picture of seed 3 was replaced by that of run 39 and is kept in the history (commit 8999455).

## Outcome

The committed seed and seeds 1 and 4 meet every clock, and `make pnr-release` passes. Seed 2 misses
sram_clk by 1.7 %. The committed seed meets corr_clk by 0.2 %:

```
seed 3 corr_clk: corr_reset_copies vote (51, 66) -> corr_command_link.valid_next (9, 53)
                 -> staged_next (51, 54) -> port_copy[1].staged   13.30 ns, 12.22 ns routing, 3 LUTs
seed 2 sram_clk: sram.fetched (7, 48) -> flag_flipped parity tree (51, 48) -> flag_flipped
                 8.48 ns, 6.98 ns routing, 5 LUTs
```

Both are placements rather than logic: the command link's next-valid LUT sits 42 columns from the
reset vote and the staged copies that it feeds, and the fetched word crosses 44 columns before its
parity tree. Runs 35 to 37 show how far one placement moves the margin of these paths: the same
sram_clk paths pass by 6 % on one seed and miss by 2 % on another, and the committed seed's corr_clk
moved from 88.42 to 95.14 to 75.18 MHz, while the only corr_clk change was the replica's start constant in run 36.
