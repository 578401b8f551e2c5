# Place and route, run 10 (scrub read enables from state, registered result-map flags)

Netlist: `make synth` of commit 3be047a (27,673 LUT4, 8,965 CCU2C, 40,521 flip-flops). `make
pnr-release BUILD=... PNR_THREADS=2`, four seeds side by side with `--placer static` and the control
block's region, no allow-fail option. The run's build folder was lost when its machine was replaced;
the figures below are the ones read from its release table and logs before that, and the per-seed
placement times and iteration counts were kept only as ranges (placement 1,396 to 1,517 s, routed
after 65 to 131 iterations, wire length after placement 283k to 301k).

| Seed | corr_clk (75) | sram_clk (120) | Hold | Crossings | Triplication |
|---|---|---|---|---|---|
| 3 (committed) | 66.78, fails | 89.38, fails | met | pass | pass |
| 1 | 77.50, met | 93.21, fails | met | pass | pass |
| 2 | 72.07, fails | 87.56, fails | met | pass | pass |
| 4 | 80.89, met | 89.21, fails | met | pass | pass |

ctrl_clk (50) was 66 to 76 MHz and fe_clk (40.92) 80 to 97 MHz on all four. Against run 9, corr_clk
is met on two seeds for the first time on the triplicated design; sram_clk moved from 86.45 to 96.32
to 87.56 to 93.21 MHz and is not met on any seed.

| Seed | Worst corr_clk path | Length |
|---|---|---|
| 3 | lane inputs: synthesis had merged the four quadrants' input registers into one set, placed in quadrant 2, driving all four quadrants | 14.97 ns |
| 2 | result map scrubber: block RAM read word straight into the SECDED syndrome, correction and write-back data | 13.88 ns |
| 1 | result store to the result map scrubber's wait counter reset | 12.90 ns |
| 4 | back end accumulator clearing to the lane step clock enable | 12.36 ns |

The worst sram_clk paths on every seed run from the capture FIFO's read pointer, through the
Gray-to-binary conversion and comparison, to its registered empty flag (10.7 to 11.2 ns); on seed 3
side A's scrub state to its scrub walk address is as long (11.19 ns).

Next: the SECDED decoder is split into a syndrome stage and a correction stage, and the scrubbers
and the result map register the syndrome and overall parity of the read word before correcting it;
the lane quadrant's input registers are one packed vector per quadrant, which synthesis no longer
merges across quadrants (run 11).
