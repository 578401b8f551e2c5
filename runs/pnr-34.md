# Place and route, run 34 (each domain's reset source registered in three copies)

Netlist: `make synth` of the working tree on commit 0e033ff (run 33's RTL) with the change below,
47,006 flip-flops. `make pnr-release BUILD=... RELEASE_JOBS=4 PNR_THREADS=2` with run 27's floorplan.
The change was committed after this run, together with the fixes of run 35.

Cause. On seeds 3, 1 and 4 of run 33 the worst sram_clk path ran from the board reset synchronizer's
vote (`sram_counter_rst`), through the LUT that or'ed it with the request reset into
`sram_reset_source`, to the first stage of every sram_clk reset copy unit and to the status link's
counts across the die (`runs/pnr-33.md`): 8.5 to 9.7 ns, of which 7.6 to 8.8 ns routing.

Change. `clock_reset` registers each domain's reset source in three copies (`source_copy[0..2]`), all
loaded from the voted synchronizer outputs. `reset_copies` takes the three copies, one into each
first-stage copy, so each long net runs from one flip-flop to flip-flops. The counters that only a
board reset clears take three counter source copies and get reset copy units of their own beside
them (the SRAM subsystem, the correlator front, the result map and both status links). Every
domain's reset is one clock later than before, on one edge for all its flip-flops, and the counter
resets leave reset on the same edge as the rest of their domain.

`make sim` ran 22 of 23 scenarios clean. sram_directed failed one check, `credit limit`: with the
reader stalled, side B's replay FIFO filled to 509 words, where the check wanted exactly 510. A
trace of the stall showed the level at 504 to 505 with the reader taking words before the stall, and
5 reads following the last level at 504 in place of 6: the phase of the reader's last take against
the every-other-cycle requests had moved by one sram_clk with the reset. The specification bounds
the words plus reads in flight by 510 (a separate check, `max_total`, which passed); exactly 510
depends on that phase. The check now wants the fill past `CREDIT_LEVEL` and at most 510, and the
SRAM protocol chapter says so. It fails with `CREDIT_LEVEL` one higher (511) and with it 12 lower
(498), each on a copy of the tree.

| Seed | Wire length | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Run 33 |
|---|---|---|---|---|---|---|
| 3 (committed) | 313,772 | 74.47, fails | 66.56 | 105.39 | 121.54 | 81.54, 103.52 |
| 1 | 326,692 | 90.48 | 72.77 | 97.82 | 109.55, fails | 77.48, 110.78 |
| 2 | 308,683 | 87.22 | 60.99 | 116.77 | 132.08 | 84.11, 117.76 |
| 4 | 316,908 | 80.28 | 74.62 | 105.06 | 119.22, fails | 82.62, 103.87 |

Hold is met, and the crossing and triplication checks pass (745 local triplicated registers, 13,005
flip-flops) on all four seeds.

## Outcome

The reset source is no worst path on any seed, and sram_clk rose on all four (109.55 to 132.08 MHz),
but only seed 2 meets every clock. The worst paths now:

```
sram_clk, seeds 1 and 4: capture_fifo.read_copy[2].held (4, 32) -> held vote -> reset or held ->
        empty vote (capture_empty) -> sram.capture_read -> read_enable_next / fetch_next ->
        sram.read_enable_register, sram.fetch_register (26, 26)
        seed 1 9.13 ns, 7.21 ns routing, 7 LUTs; seed 4 8.39 ns, 6.47 ns routing, 7 LUTs
corr_clk, seed 3: correlator.back_reset_copies.copy_c (24, 68) -> back reset vote in the transform ->
        results.write_ahead_register (11, 79) -> scrubber write-back -> port_entry ->
        results.memory address (10, 82)      13.43 ns, 11.70 ns routing
```

The capture FIFO's empty flag was the or of the read side's reset vote, the held vote and the empty
vote, and it entered the read enable and the fetch cycle in their first LUT. The back end's reset
vote served both the transforms and the result map, and stood in front of the map's RAM port select.
Run 35 takes both.
