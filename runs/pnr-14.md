# Place and route, run 14 (FIFO Gray copies by selection, result map decode and scrub fixes)

Netlist: `make synth` of commit 54b2089. `make pnr-release BUILD=... PNR_THREADS=2 RELEASE_JOBS=4`,
`--placer static` with the control block's region, no allow-fail option.

| Seed | SA placement time | Wire length after placement | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Hold | Crossings | Triplication |
|---|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 692 s | 290,463 | 74.28, fails | 72.44 | 105.10 | 109.85, fails | met | pass | pass |
| 1 | 630 s | 295,499 | 61.82, fails | 72.58 | 96.19 | 101.85, fails | met | pass | pass |
| 2 | 765 s | 288,149 | 73.94, fails | 62.54 | 97.44 | 100.60, fails | met | pass | pass |
| 4 | 879 s | 296,207 | 69.67, fails | 70.11 | 106.32 | 111.37, fails | met | pass | pass |

Against run 13 (same seeds 3 and 2: sram_clk 80.67 and 70.39 MHz) the selection of the FIFO's next Gray
copies raised sram_clk to 100.60 to 111.37 MHz on all four seeds, and fe_clk rose with it. corr_clk
moved little and fell on seed 1.

| Seed | Clock | Worst path | Length |
|---|---|---|---|
| 3 | corr_clk | result map scrubber's corrected data, through the encoder, to the block RAM data inputs | 13.46 ns |
| 4 | corr_clk | the same path | 14.35 ns |
| 1 | corr_clk | replay FIFO A's reset copy, in-reset, empty, the merge's issue, the reserved count and word count, to the bookkeeping's read enable; placed across 30 columns | 16.18 ns |
| 2 | corr_clk | replay FIFO B's reset copy to the same bookkeeping bit | 13.52 ns |
| 3 | sram_clk | SRAM B side's advanced flag, through the scrub request, grant and write spacing | 9.10 ns |
| 2 | sram_clk | the shared logic's voted reset, routed 6.81 ns to the untaken count | 9.94 ns, 0.88 ns logic |
| 4 | sram_clk | capturing, the capture read condition, the capture FIFO's pop, its Gray copy | 8.98 ns |
| 1 | sram_clk | replay FIFO B's write reset copy, routed 4.91 ns to the subsystem's pass start | 9.82 ns |

Fixes that followed, in run 15: the scrubber registers the encoded word in a state of its own (commit
fe742a9), the merge forms its next bookkeeping for both values of issue (859f405), each SRAM side
registers its scrub request from next values (3efa913), and the SRAM subsystem's word counts take their
reset from copies of their own (21c001a).
