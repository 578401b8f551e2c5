# Place and route, run 5 (restructured control block, then the split SRAM subsystem)

nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7 --placer heap --router router2 --threads 3
--parallel-refine --timing-allow-fail`, placement and routing in one command. `--timing-allow-fail`
was given only to see the routed figures.

## Restructured control block alone (commit 6bfe50e, seed 1)

With the candidate store, registered multiplier operands and the two-level read tree on the netlist
of run 4, the whole design routed straight through for the first time:

```
Info:     iter=190 wires=937725 overused=0 overuse=0 archfail=0
```

The control block held 8 to 9 % of the overuse until about iteration 30 and none from about
iteration 130. Routing took 968 s.

| Clock | Constraint (MHz) | Achieved (MHz) |
|---|---|---|
| corr_clk | 75 | 58.76, fails |
| sram_clk | 120 | 78.44, fails |
| ctrl_clk | 50 | 61.17 |
| fe_clk | 40.92 | 98.55 |

The worst corr_clk path runs through the result map's SECDED decode with one 8.17 ns net between
tiles two rows apart, and the worst ctrl_clk path has a 7.34 ns net between tiles four columns apart,
so both are detours around congestion rather than logic depth.

## Whole design with the split SRAM subsystem (commit e136f2f)

The same flow on the integrated netlist (scrubbed code RAM, split SRAM subsystem, map clear, 26,967
LUT4, 8,832 CCU2C, 38,544 flip-flops, 76 DP16KD) diverged on every seed tried:

| Run | Least overused wires | Last seen |
|---|---|---|
| seed 1 | 490 | 3,453 at iteration 72 |
| seed 2 | 1,571 | 1,924 at iteration 32 |
| seed 3 | 3,109 | 3,757 at iteration 28 |
| seed 2 with `--no-tmdriv` | 2,893 at iteration 16 | falling slowly |

Placement estimates of seed 1: corr_clk 77.33 MHz, sram_clk 90.13 MHz, ctrl_clk 77.48 MHz. router2's
congestion-by-net heatmap of seed 2 at iteration 21 puts the overuse in x 13 to 60 and y 6 to 36,
around the block RAM row at y 22, on the transforms' bin stores and the lanes beside them:

```
    753  13.8%    393  core.correlator.back.quadrant[].transform.read_data[]
    461   8.4%    329  core.correlator.lanes[].quadrant_lanes.lane_group[].total[]
    255   4.7%    177  core.correlator.back.quadrant[].transform.group_data[][]
    244   4.5%    135  core.correlator.back.quadrant[].transform.write_sums[]
```

Each transform kept its bin store in five 512 x 72 banks, so 360 read bits were gathered into one
group select and the 72-bit write word went to all ten block RAMs. The store is now one 4096 x 72
memory cut into eighteen 4096 x 4 block RAMs, each of which sees only its own four bits.
