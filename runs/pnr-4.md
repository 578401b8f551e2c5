# Place and route, run 4 (registered resets, straight through)

Netlist: `make synth` at commit ad5f850, which registers each domain's reset in three voted copies
and registers the delivered command of `command_port` (26,891 LUT4, 8,730 CCU2C, 37,877 TRELLIS_FF,
75 DP16KD, 24 MULT18X18D). nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7 --placer heap
--router router2 --timing-allow-fail`, placement and routing in one command. No run finished routing.

| Run | Placement | Placed wire length | Least overused wires (iteration) | Last seen |
|---|---|---|---|---|
| seed 1, single-thread refinement | 5 min heap, 45 min annealing | 378,000 | 12 (152) | 2,248 at iteration 248, stopped |
| seed 2, single-thread refinement | 4 min heap, 40 min annealing | 376,000 | 288 | 1,240 at iteration 67, stopped |
| seed 3, single-thread refinement | 4 min heap, 47 min annealing | 382,000 | 136 | 602 at iteration 103, stopped |
| seed 5, `--threads 4 --parallel-refine` | 3 min heap, 8 min refinement | 400,000 | 972 (24) | 3,483 at iteration 45, stopped |
| seeds 2 and 3, `--placer-heap-beta 0.7`, parallel refinement | 3 to 4 min heap | 395,000 to 405,000 | 1,717 and 784 | rising, stopped |

The single-thread annealing gives the shortest wire and the fewest overused wires, but it takes
40 to 47 minutes, and every route diverges after its best iteration. A lower density bound
(`--placer-heap-beta 0.7`) did not help.

router2's congestion-by-net heatmap of seed 3 with beta 0.7 at iteration 38 puts the overuse in one
area, x 11 to 35 and y 9 to 42, where the control block is placed (7,480 cells, 80 % of them in x 12
to 45, y 7 to 26) next to the accumulators, the peak search and the result map:

```
    147   6.3%     92  core.controller.candidates[]
    111   4.7%     83  core.correlator.back.unit[].accumulator.read_data[]
     96   4.1%     42  core.correlator.back.unit[].accumulator.cell_group[].bank.write_data[]
     95   4.1%     47  core.controller.new_candidate[]
     82   3.5%     45  core.corr_command[]
     66   2.8%     41  core.pass_report[]
     55   2.4%     36  core.controller.ecc_total[][]
```

Next fix: the control block's candidate list, multiplier operand muxes and register read mux are
restructured (candidates in an addressed store, registered operands, a two-level read tree), and
the design is placed again.
