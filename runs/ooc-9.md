# Out-of-context runs on the RTL of run 39

`make ooc TOP=<unit> FREQ=<f> SEED=<n> OOC_THREADS=1` on a fresh clone of commit ee1ce8c, whose RTL
is that of commit 557225a (`runs/pnr-39.md`), `--placer heap` and router2 as in run ooc-8, the six
runs side by side, each 35 to 44 s. Only the two units whose RTL changed since run ooc-8 (commit
dc8d466) were run: the SRAM subsystem (reset tag, word counts without reset and without their reset
copy unit) and the control block (capture tag and the reset-tag snapshot). The other units are
unchanged and keep their ooc-8 figures.

| Unit | Requested | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run ooc-8 (dc8d466) |
|---|---|---|---|---|---|---|
| `sram_subsystem` | 160 | 129.13 | 136.44 | 151.75 | 138.75 | 137.06, 152.91, 148.26, 138.75 |
| `control` | 67 | 78.76 | 77.91 | | | 80.72, 78.86 |

Sizes: 5,078 flip-flops and 3,596 TRELLIS_COMB cells for the SRAM subsystem, 2,089 and 4,534 for
the control block. The control block keeps its third above ctrl_clk on both seeds. The SRAM subsystem still does
not reach 160 MHz on any seed, so the aim stays unmet for it (README known issues). The worst paths
(the route report of each log):

```
sram_subsystem 1  side_b_replay_reset_copies copy -> side_b.issued_register   0.88 ns logic, 6.87 ns routing
sram_subsystem 2  range[1].range_reset_copies copy -> scrub_last_high_register 0.88 ns logic, 6.45 ns routing
sram_subsystem 3  shared_reset_copies copy -> take[1].taking_register          1.29 ns logic, 5.30 ns routing
sram_subsystem 4  slot[0].load_register -> side_a.match_register              1.29 ns logic, 5.91 ns routing
control 1         product -> pick register enable                             2.12 ns logic, 10.57 ns routing
control 2         owner -> capture_count enable (through capture_delivered)   2.12 ns logic, 10.71 ns routing
```

The path of run ooc-8's seed 1 (the counts' reset copy vote into `capture_limit_register`) is gone
with that unit. The worst SRAM paths are now one to two LUTs behind a reset copy or a voted register,
with 5.3 to 6.9 ns of routing across a unit that the placer spreads over the free device; seed 4
repeats ooc-8's seed 4 to the hundredth of a MHz, on the same path. The full device met sram_clk on
seeds 1, 2 and 4 of this RTL (`runs/pnr-39.md`), where the worst sram_clk paths are others: side B's
write enable into its output cell on seed 1 and the replay state on seed 3. No change was made after
this run.
