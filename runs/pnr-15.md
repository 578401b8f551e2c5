# Place and route, run 15 (scrub encoder stage, merge issue last, scrub request ahead)

Netlist: `make synth` of commit 21c001a. `make pnr-release BUILD=... PNR_THREADS=2 RELEASE_JOBS=4`,
`--placer static` with the control block's region, no allow-fail option.

| Seed | SA placement time | Wire length after placement | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Hold | Crossings | Triplication |
|---|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 671 s | 291,915 | 73.58, fails | 78.00 | 92.51 | 99.17, fails | met | pass | pass |
| 1 | 712 s | 298,449 | 73.77, fails | 67.96 | 84.27 | 85.93, fails | met | pass | pass |
| 2 | 991 s | 297,841 | 78.39, met | 63.13 | 102.04 | 97.88, fails | met | pass | pass |
| 4 | 574 s | 290,160 | 72.74, fails | 72.50 | 100.83 | 109.28, fails | met | pass | pass |

```
The committed placement FAILS, 0 of 3 other placements pass.
```

corr_clk now lies between 72.74 and 78.39 MHz, with seed 2 met; sram_clk between 85.93 and 109.28 MHz.
The paths fixed after run 14 are gone from every seed's report, and the worst paths are now:

| Seed | Clock | Worst path | Length |
|---|---|---|---|
| 1, 3, 4 | sram_clk | capture FIFO read reset copy, empty flag, out to the SRAM subsystem's read condition (slot busy) and back to the FIFO's pop and Gray copies | 9.15 to 11.64 ns |
| 3 | corr_clk | merge step, pop, reserved count, bookkeeping | 13.59 ns |
| 4 | corr_clk | result map store, entry selection, block RAM address | 13.75 ns |
| 1 | corr_clk | result map host decode, `decode_code` routed 5.24 ns | 13.56 ns |
| 2 | corr_clk | code generator load sequence to the code scrubber's wait count reset (met) | 12.76 ns |

Fixes that followed, in run 16: the subsystem gives the capture FIFO a read enable registered from next
values (commit 8c11c1c), the merge selects its bookkeeping by pop as well (3c685ef), and the result map
registers its port entry from next values (6b48ea4). The host decode path of seed 1 is left as it is.
