# Place and route, run 11 (lane inputs per quadrant, split SECDED decoder)

Netlist: `make synth` of commit 74eb917 with one change that was then withdrawn: the result map's
host decode registered the syndrome formed from the block RAM output. It was withdrawn before
commit because a flip of that register would make the decoder correct the wrong bit and return
wrong data to the control block, where a flip of the registered code word is corrected. The
netlist has 27,629 LUT4, 9,037 CCU2C, 40,641 flip-flops and 108 DP16KD. `make pnr-release
BUILD=... PNR_THREADS=2`, four seeds side by side, `--placer static` with the control block's
region, no allow-fail option.

| Seed | SA placement time | Wire length after placement | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Hold | Crossings | Triplication |
|---|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 2,020 s | 296,896 | 73.51, fails | 69.46 | 87.25 | 91.42, fails | met | 827, pass | pass |
| 1 | 1,423 s | 291,423 | 69.87, fails | 66.69 | 89.39 | 92.82, fails | met | pass | pass |
| 2 | 2,643 s | 301,339 | 72.62, fails | 66.90 | 86.39 | 94.19, fails | met | pass | pass |
| 4 | 2,443 s | 291,098 | 78.49, met | 68.76 | 84.64 | 82.93, fails | met | pass | pass |

```
The committed placement FAILS, 0 of 3 other placements pass.
Triplicated instances: 0. Local triplicated registers: 280, 4437 flip-flops in all copies. Regions: 1.
crossings: 827, failures: 0
```

The committed seed's corr_clk rose from 66.78 (run 10) to 73.51 MHz; the lane input merge is
gone from every seed's worst paths. Seed 4 meets corr_clk again; seed 1 lost what it had in run
10 (77.50 to 69.87 MHz). The worst paths:

| Seed | Clock | Worst path | Length |
|---|---|---|---|
| 3 | corr_clk | result map pending entry, through the port address, to the scrubber's write-back enable, which drives the block RAM byte enables 6 columns away; the write-back is dropped when the functional port uses the word in the same clock | 13.60 ns |
| 1 | corr_clk | replay merge bookkeeping copy to the replica step | 14.31 ns |
| 2 | corr_clk | result map block RAM output to the withdrawn registered syndrome | 13.77 ns |
| 4 | corr_clk | result map block RAM output, through the scrubber's syndrome, to its register | 12.74 ns |
| 3 | sram_clk | replay FIFO A's synchronized read pointer, through the Gray-to-binary conversion, to the full flag | 10.94 ns |
| 1 | sram_clk | capture FIFO read pointer, through the comparison with the converted write pointer, to the empty flag | 10.77 ns |
| 2, 4 | sram_clk | SRAM side A and B scrub state to the scrub walk address | 10.62, 12.06 ns |

```
Info:   clk-to-q  5.05  5.05 Source core.correlator.back.results.memory.0.3.DOB7
Info:    routing  0.12  12.74 Net core.correlator.back.results.scrubber.read_syndrome[0] (10,71) -> (10,71)
Info: 6.09 ns logic, 6.66 ns routing
```

Next, in commit 845ac06: the FIFO flags are compared as Gray values, each side keeping Gray
copies of its pointer and of the pointer one ahead, so no conversion stands before a flag; the
scrub engine registers the word as read, then its syndrome, then the corrected data. Not yet
changed: the result map scrubber's write-back enable still compares the functional port's
address in the same clock, and the SRAM sides' scrub walk.
