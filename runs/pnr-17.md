# Place and route, run 17 (router2 with timing-driven rip-up)

Netlist: `make synth` of commit fff3504, the same netlist as run 16 (commit 6b48ea4). `make pnr-release
BUILD=... PNR_THREADS=2 RELEASE_JOBS=4 PNR_FLAGS=--tmg-ripup`, `--placer static` with the control
block's region, no allow-fail option.

Run 16 showed the worst corr_clk path of seed 3 with a 4.72 ns route between tiles (9,66) and (13,69),
four columns apart, and every seed's routed corr_clk below its estimate after placement (78.66 MHz
estimated, 69.07 MHz routed on seed 3). Those are detours taken by router2 through congestion, which
its timing-driven rip-up (`--tmg-ripup`) is meant to remove: arcs that fail their slack are ripped up
and routed again with priority.

| Seed | Wire length after placement | Router2 | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Run 16, same placement |
|---|---|---|---|---|---|---|---|
| 3 (committed) | 297,929 | no end: overuse 0 from iteration 236, slack failures 98 to 474 each iteration, stopped at iteration 747 | | | | | 69.07, 96.73 |
| 1 | 296,951 | routed at iteration 101, 206 s | 75.67 | 62.45 | 106.30 | 117.38, fails | 71.99, 110.61 |
| 2 | 318,897 | routed at iteration 112, 206 s | 88.15 | 69.16 | 98.70 | 117.41, fails | 71.97, 113.21 |
| 4 | 298,899 | no end: 2 wires overused from iteration 180 on, stopped at iteration 728 | | | | | 69.90, 100.81 |

The placements are those of run 16 (equal wire lengths), so the change in timing is the router's
alone. Where the rip-up ends, it raises corr_clk by 3.7 and 16.2 MHz and sram_clk by 6.8 and 4.2 MHz,
and corr_clk passes on both seeds. Hold is met and the crossing and triplication checks pass on both.
On seeds 3 and 4 the router of this nextpnr (0.11.1) goes on ripping up while any arc fails its slack,
with no limit of its own, so those two routes were stopped by hand after about 30 minutes of routing.

```
Info:     iter=101 wires=917462 overused=0 overuse=0 tmgfail=0 archfail=0
Info: Max frequency for clock             '$glbnet$corr_clk': 75.67 MHz (PASS at 75.00 MHz)
ERROR: Max frequency for clock             '$glbnet$sram_clk': 117.38 MHz (FAIL at 120.00 MHz)
...
Info:     iter=747 wires=919678 overused=0 overuse=0 tmgfail=229 archfail=NA
```

Worst sram_clk paths, both 8.52 ns:

| Seed | Path | Routing |
|---|---|---|
| 1 | the SRAM shared logic's reset copy `copy_c`, placed at (50,51), to its vote at (26,30), through the flags to the scrub range | 7.23 ns, 2.92 ns of it the copy's one net |
| 2 | replay FIFO A's write-side view of the read Gray pointer to its binary read pointer | 6.18 ns |

The reset copy has a single load, its vote, yet was placed 45 tiles from it: the copy's input is the
domain reset source shared by eight reset units across the die.

## Outcome

Timing-driven rip-up gives the best routed figures so far on two of four seeds, with corr_clk met on
both and sram_clk 2.2 % short, but it does not end on the other two, among them the committed seed.
