# Place and route, run 6 (bin stores in slices, first routes in one run)

Netlist: `make synth` at commit a35fa89, with each transform's bin store in eighteen 4096 x 4 block
RAMs (25,677 LUT4, 8,848 CCU2C, 37,368 flip-flops, 108 DP16KD, 24 MULT18X18D, 41 TRELLIS_DPR16X4).
nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7 --placer heap --threads 3 --parallel-refine
--router router2 --timing-allow-fail`, placement and routing in one command, three seeds side by side.
`--timing-allow-fail` was given so that a failing clock still leaves its figures.

| Seed | Placed wire length | Routed at iteration | Run time | corr_clk (75) | sram_clk (120) | ctrl_clk (50) | fe_clk (40.92) |
|---|---|---|---|---|---|---|---|
| 1 | 378,441 | 67 | 21 min 35 s | 74.74, fails | 86.98, fails | 78.89 | 112.88 |
| 2 | | not routed, 680 overused wires at best, stopped at iteration 22 | | | | | |
| 3 | 370,305 | 78 | 24 min 11 s | 75.44 | 97.27, fails | 79.43 | 106.84 |

```
Info:     iter=78 wires=893745 overused=0 overuse=0 archfail=0
Info: Max frequency for clock             '$glbnet$corr_clk': 75.44 MHz (PASS at 75.00 MHz)
Info: Max frequency for clock             '$glbnet$ctrl_clk': 79.43 MHz (PASS at 50.00 MHz)
Warning: Max frequency for clock             '$glbnet$sram_clk': 97.27 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock '$glbnet$fe_clk$TRELLIS_IO_IN': 106.84 MHz (PASS at 40.92 MHz)
```

Compared with run 5 the routed wire count fell from about 960,000 to 894,000 to 902,000, and two
of three seeds routed. Seed 3 is now the committed seed, and `make pnr` places with three threads
and parallel refinement.

Use after packing (seed 3): 45,187 TRELLIS_COMB (54.0 %), 37,088 TRELLIS_FF (44.3 %), 108 DP16KD
(51.9 %), 24 MULT18X18D (15.4 %), 152 TRELLIS_IO. Against the requirements' estimates of 54,700
LUTs, 126 block RAMs and 88 multipliers this is 83 % of the LUTs, 86 % of the block RAMs and 27 % of
the multipliers; the control block is still a single copy.

`ecppack --compress` packed the routed seed 3 into a bitstream of 1,254,973 bytes in 3 s.

nextpnr reports no hold violation on either route. The crossing check lists 677 crossings on each
route, all marked and within their bounds, after a fix: in the 36-bit mode of DP16KD both data
outputs follow CLKB, the read clock, and the check had taken the FIFOs' read data as launched by
the write clock (42 false failures).

## Worst paths

| Clock | Seed | Path | Delay (ns) |
|---|---|---|---|
| corr_clk | 1 | replay A FIFO read pointer to replay B FIFO read enable | 13.38 |
| corr_clk | 3 | replay merge's held count to the replica's fetch index | 13.26 |
| sram_clk | 1 | capture FIFO read data to the first-word parity | 11.50 |
| sram_clk | 3 | capture FIFO read data to the first-word syndrome | 10.28 |
| sram_clk | 3 | SRAM B replay address (next worst endpoints) | 9.78 |
| ctrl_clk | 1 | SPI port A header to the sequencer timer | 12.68 |

sram_clk misses 120 MHz by 19 to 28 %. Its worst path starts at the block RAM output of the capture
FIFO, whose clock-to-output is several nanoseconds, and forms the 36-bit syndrome and parity in the
same clock. SRAM B's replay address registers, spread over x 58 to 124 next to the right-hand pins,
come next. Neither has been changed after this run.

The placement picture of this run was replaced by the one of `runs/pnr-11.md`.

The picture is `make picture` of seed 3, one pixel block per tile coloured by the unit with most
cells there: the four lane quadrants on the right, the transforms, accumulators, peak search and
result map (back end) on the left, the control block between them and the SRAM sides at their
pins.

## Repeatability

The same netlist (identical file, md5 834d43c3) placed again with seed 3 and the same options in the
CI dry run of commit 1dca6e0 ended its refinement at iteration 38 with wire length 370,263 and
timing cost 945, where the run above ended at iteration 41 with 370,305 and 1,252. The parallel
refinement therefore does not repeat its placement, so whether a seed routes is not reproducible.
That placement routed at iteration 64 and packed; the whole dry run, packing included, passed in
22 min 13 s:

```
Info:     iter=64 wires=894379 overused=0 overuse=0 archfail=0
Info: Max frequency for clock             '$glbnet$corr_clk': 79.67 MHz (PASS at 75.00 MHz)
Info: Max frequency for clock             '$glbnet$ctrl_clk': 80.28 MHz (PASS at 50.00 MHz)
Warning: Max frequency for clock             '$glbnet$sram_clk': 101.25 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock '$glbnet$fe_clk$TRELLIS_IO_IN': 110.72 MHz (PASS at 40.92 MHz)
```

The CI dry run of commit 366645f (19 min 51 s in all) placed seed 3 a third time; it routed at
iteration 63 and packed, with corr_clk 76.83 MHz, ctrl_clk 79.03 MHz, fe_clk 105.49 MHz and sram_clk
72.48 MHz, so sram_clk moves by tens of megahertz between placements of one seed.

The CI dry run of commit 77b56fd (25 min 25 s, on a netlist with the same cell counts) placed seed 3
a fourth time; it routed at iteration 45 and packed, with corr_clk 75.91 MHz, ctrl_clk 76.63 MHz,
fe_clk 110.83 MHz and sram_clk 99.92 MHz.

So five of six placements routed. `make pack-ci` stays in `make ci` and places seed 1 when seed 3
has not routed within 35 minutes; with a 20 s limit both attempts were seen to stop and the target
to fail.
