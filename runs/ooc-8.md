# Out-of-context runs on the code-phase RTL of run 37

`make ooc TOP=<unit> FREQ=<f> SEED=<n> OOC_THREADS=1` on a clean clone of commit dc8d466 (`--placer
heap`, router2), seeds side by side on a machine shared with the release runs. The aim is about a
third above each clock: 160 MHz for the sram_clk units, 100 MHz for the corr_clk units and 67 MHz for
the control block.

| Unit | Requested | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Earlier |
|---|---|---|---|---|---|---|
| `sram_subsystem` | 160 | 137.06 | 152.91 | 148.26 | 138.75 | 141.44 to 147.34 (`runs/ooc-7.md`) |
| `sram_side` | 160 | 158.83 | 172.09 | 153.35 | | 175.50 to 213.40 (`runs/ooc-2.md`, before the scrub walk) |
| `corr_back` | 100 | 103.98 | 101.19 | 105.61 | | 91.92 to 98.39 (`runs/ooc-5.md`) |
| `corr_front` | 100 | 106.04 | 120.92 | 127.57 | | 109.28 to 123.93 (`runs/ooc-5.md`) |
| `result_map` | 100 | 105.09 | 120.79 | 115.35 | | 100.58 to 125.36 (`runs/ooc-5.md`) |
| `lane_quadrant` | 100 | 116.74 | 107.03 | 122.80 | | 117.69 (`runs/ooc-3.md`) |
| `control` | 67 | 80.72 | 78.86 | | | 79.38 and 68.92 (`runs/ooc-1.md`, commit 2038de3) |

Every corr_clk unit and the control block now reach a third above their clocks on every seed run.
`corr_back`, below 100 MHz on all three seeds of run ooc-5, passes on all three here. Its RTL has
changed since run ooc-5, the reset copies of runs 34 and 35 among other changes, and which change or
placement gave the gain was not isolated. The SRAM subsystem and
one SRAM side do not reach 160 MHz. Their worst paths (the route report of each log):

```
sram_subsystem 1  count_reset_copies vote -> capture_limit_register           0.88 ns logic, 6.42 ns routing
sram_subsystem 2  counters[1].corrected_count_register -> its own carry chain  2.25 ns logic, 4.29 ns routing
sram_subsystem 3  counters[1].uncorrectable_count_register -> carry chain      2.31 ns logic, 4.43 ns routing
sram_subsystem 4  slot[0].load_register -> side_a.match_register              1.29 ns logic, 5.91 ns routing
sram_side 1, 2    move[0].walk_move_register -> walk_register                 1.50 ns logic, 4.31 to 4.80 ns routing
sram_side 3       walk_register -> at_end_register                            1.85 ns logic, 4.67 ns routing
```

These are one to three LUTs or a 16-bit carry chain behind a vote, with 4.3 to 6.4 ns of routing,
where the subsystem spreads over free pins and fabric that the full device gives to other units. The
full device reached sram_clk 117.98 to 135.67 MHz on this RTL (`runs/pnr-37.md`) with other paths
worst.
