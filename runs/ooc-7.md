# The SRAM subsystem out of context on the RTL of run 35

`make ooc TOP=sram_subsystem FREQ=160 SEED=<n> OOC_THREADS=1` on the tree of commit 46e2613 (the RTL of
commit 3ed1a8f, placed in `runs/pnr-35.md`), seeds 1 to 4 side by side (`--placer heap`, router2), on a
machine shared with the release runs. 160 MHz is about a third above the 120 MHz of sram_clk.

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| b064d43 (`runs/ooc-6.md`) | 134.17 | 132.36 | 127.50 | 145.45 |
| 3ed1a8f | 141.44 | 147.34 | 146.41 | 147.17 |

The aim of 160 MHz is not reached on any seed. The worst path of each seed is one to four LUTs with
4.6 to 6.0 ns of routing (the route report of each log):

```
seed 1  side_b.controller.can_read_register -> side_b.select[2].issued_part_register   7.07 ns, 0.63 ns logic
seed 2  slot[1].load_register -> side_b.match_register                                6.79 ns, 0.84 ns logic
seed 3  count_reset_copies vote -> capture_limit_register                              6.83 ns, 0.42 ns logic
seed 4  counters[1].uncorrectable_count_register -> carry chain of the count          6.79 ns, 1.77 ns logic
```

Out of context the subsystem's pins are free and its cells spread over a region that the full device
gives to other units, so these routes are no measure of the full device's, where run 35 reached 121.08
to 127.71 MHz with other paths worst. The capture FIFO's empty flag, whose depth run 35 removed, is an
input here and was never on these paths.
