# Place and route, run 7 (repeatable placement, regions)

Netlist: `make synth` of commit 3cc7246 (md5 d9365178), with the cell counts of run 6 (25,677 LUT4,
8,848 CCU2C, 37,368 flip-flops, 108 DP16KD, 24 MULT18X18D, 41 TRELLIS_DPR16X4). nextpnr-ecp5 0.11.1,
`--85k --package CABGA554 --speed 7 --router router2 --timing-allow-fail`, seed 3, placement and
routing in one command. The machine was shared and ran at a load of about 20 on 15 cores, so the
run times are long against those of run 6.

## Repeatability

Two runs were started side by side from the same netlist and seed for each placer setting, and
their logs compared line by line with the time stamps left out.

| Placement | Same in both runs | Placement time | Routed |
|---|---|---|---|
| heap, `--threads 3 --parallel-refine` (run 6) | no, wire length 370,305 and 370,263 | 5 to 8 min | 5 of 6 placements |
| heap, `--threads 3`, serial refinement | yes, up to refinement iteration 25 (timing cost 795, wire length 356,267) | HeAP 396 s, refinement not finished after 44 min | stopped for CPU |
| static, `--threads 2` | yes, placement and router2 up to its iteration 8 | 12 min global, 45 min (2,710 s) refinement | at iteration 63 |

```
Info:   at iteration #18: temp = 0.000000, timing cost = 1156, wirelen = 296373
Info: SA placement time 2710.49s
Info:     iter=8 wires=864328 overused=1785 overuse=1793 archfail=NA
```

These lines are identical in both static runs. The second run was stopped after routing iteration 8
to free its cores. The first routed at iteration 63 and passed hold and the crossing check (677
crossings, none failing). It missed two clocks:

```
Info:     iter=63 wires=867480 overused=0 overuse=0 archfail=0
Warning: Max frequency for clock             '$glbnet$corr_clk': 72.98 MHz (FAIL at 75.00 MHz)
Info: Max frequency for clock             '$glbnet$ctrl_clk': 69.87 MHz (PASS at 50.00 MHz)
Warning: Max frequency for clock             '$glbnet$sram_clk': 93.27 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock '$glbnet$fe_clk$TRELLIS_IO_IN': 106.55 MHz (PASS at 40.92 MHz)
```

The whole run took 66 min. Its wire length after placement is 20 % below that of run 6 and it
routes with 867,000 wires against 894,000, but corr_clk is 2 to 7 % slower than on the four heap
placements of seed 3 in run 6 (74.74 to 79.67 MHz). `--placer sa` was not run on the whole design.

`make pnr` and `make pnr-release` now place with `--placer static`. `make pack-ci` keeps heap with
parallel refinement, in its own folder. Static placement and routing took 66 min here, against 20
to 25 min for the CI runs of run 6 on a quieter machine, so it is about three times slower and does
not fit the 35 min limit of CI.

## Regions

A region is a rectangle of tiles with a cell-name prefix, given in a CSV file (name, x0, y0, x1, y1,
prefix) and applied by `scripts/floorplan.py` before placement. The same script runs again before
routing.

The refinement moves region cells out of their region. On a 16 by 16 tile region holding the 216
data-path cells of `sram_controller` (placed alone, 638 cells), 12, 12 and 4 cells ended outside
with heap (seeds 1 to 3) and 7 with sa (seed 1). Static kept them all inside when the module was
placed out of context (seeds 1 to 3) but left 3 outside once its I/O cells were placed (seed 1). The annealer swaps a free cell into a region bel and moves the region's cell to the
free cell's old bel, and checks only the moving cell's region. Three remedies were tried:

| Remedy | Outcome |
|---|---|
| all other fabric cells constrained to one region outside the regions | heap failed to legalise, static did not finish its strict legalisation of 638 cells in 30 min, sa took 84 s |
| the stray cells bound again before routing to the nearest free legal bel of their region | 2 (heap) and 3 (static) cells moved, routed, the triplication check passes |

The second is kept. A carry chain is placed as one piece from its first cell, which the packer
names itself (`$nextpnr_CCU2C_484$CCU2_COMB0`). With regions on the four lane quadrants heap
stopped with "Unable to find legal placement" for that cell, so the whole chain now follows the
region of its cells, and a chain spanning two regions is an error. That alone did not let heap
place the lane regions (below).

## Release runs

`make pnr-release SEEDS="1 2 3 4" RELEASE_JOBS=4 PNR_THREADS=1` placed the four seeds side by side
with `--placer static` and no allow-fail option. No `constraints/regions.csv` exists yet, so the
runs were given one region (x 10 to 45, y 40 to 66, prefix `core.controller.`) through `REGIONS=`,
which holds the present single control block where run 6 had placed it.

| Seed | Routed at iteration | Run time | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Hold | Crossings | Triplication |
|---|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 95 | 67 min | 79.99 | 69.78 | 109.22 | 107.93, fails | met | pass | pass |
| 1 | 105 | 70 min | 77.58 | 73.16 | 104.03 | 102.45, fails | met | pass | pass |
| 2 | 72 | 63 min | 72.98, fails | 70.87 | 106.30 | 101.33, fails | met | pass | pass |
| 4 | 59 | 64 min | 73.74, fails | 68.17 | 111.43 | 97.27, fails | met | pass | pass |

```
The committed placement FAILS, 0 of 3 other placements pass.
make: *** [Makefile:278: pnr-release] Error 1
```

All four seeds routed, seed 2 included, which did not route in run 6. No placement meets
sram_clk, so the release check fails, as it did in run 6. Every run reports 677 crossings within
their bounds and no hold violation. The control region held all 6,407 of its cells after routing,
with 0, 2, 1 and 0 cells moved back into it before routing (seeds 1 to 4). The triplication check
found the 115 local triplicated registers (2,073 flip-flops in all copies) with no copy merged.

## Floorplan of the lanes and the back end

`constraints/floorplan.csv` is an option for `make pnr FLOORPLAN=constraints/floorplan.csv`. It puts
the four lane quadrants in four bands of 23 rows on the right (x 65 to 124), an accumulator beside
each band (x 47 to 64, holding 8 block RAM sites a band for 5 used), and the four transforms in
strips of the left half (x 2 to 46), each strip holding 20 block RAM and 15 multiplier sites for
19 and 6 used. Only the lane regions were tried, on seed 2, the seed that did not route in run 6.

| Lane regions | Placer | Outcome |
|---|---|---|
| x 65 to 124 | heap, parallel refinement | stopped in legalisation at `$nextpnr_CCU2C_484$CCU2_COMB0`, the first cell of a lane carry chain, which had no region |
| x 65 to 124, chains following their cells | heap, parallel refinement | stopped in legalisation at `$nextpnr_CCU2C_686$CCU2_COMB0`, whose chain of 10 cells (`lanes[0]` sum_i) was all in its region |
| x 52 to 124, chains following their cells | heap, parallel refinement | the same stop, so the fill of the regions (56 % of the LUTs) is not the cause |
| x 52 to 124, chains following their cells | static | legalised once (wire length 300,691), then still in its strict legalisation after 25 min, stopped |

Heap cannot yet place a carry chain inside a region of this design, and static takes too long, so
the floorplan stays an option and is not used by `make pnr`. The transform and accumulator regions
were not run.
