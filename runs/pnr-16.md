# Place and route, run 16 (capture read enable, map entry and merge pop formed ahead)

Netlist: `make synth` of commit 6b48ea4; commit 8431fbd and later change only simulation assertions and
documents, so their netlist is the same. The netlist has 27,930 LUT4, 9,017 CCU2C, 40,999 flip-flops,
108 DP16KD and 24 MULT18X18D; placed, it uses 47,926 TRELLIS_COMB (57.3 %), 40,719 TRELLIS_FF (48.7 %)
and 108 DP16KD (51.9 %). `make pnr-release BUILD=... PNR_THREADS=2
RELEASE_JOBS=4`, `--placer static` with the control block's region, no allow-fail option.

| Seed | SA placement time | Wire length after placement | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Hold | Crossings | Triplication |
|---|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 681 s | 297,929 | 69.07, fails | 67.85 | 94.03 | 96.73, fails | met | 827, pass | pass |
| 1 | 780 s | 296,951 | 71.99, fails | 72.65 | 101.47 | 110.61, fails | met | pass | pass |
| 2 | 856 s | 318,897 | 71.97, fails | 65.11 | 97.47 | 113.21, fails | met | pass | pass |
| 4 | 753 s | 298,899 | 69.90, fails | 70.09 | 92.18 | 100.81, fails | met | pass | pass |

```
The committed placement FAILS, 0 of 3 other placements pass.
Triplicated instances: 0. Local triplicated registers: 290, 4632 flip-flops in all copies. Regions: 1.
crossings: 827, failures: 0
```

The paths removed after run 15 are gone, but corr_clk fell on every seed (72.74 to 78.39 MHz in run
15, 69.07 to 71.99 here) and sram_clk stayed between 96.73 and 113.21 MHz. The worst paths are now
mostly routing between cells that the static placer put far apart:

| Seed | Clock | Worst path | Length |
|---|---|---|---|
| 3, 1, 4 | corr_clk | result map host decode, `decode_code` routed 4.3 to 5.1 ns to the syndrome | 13.89 to 14.48 ns, 2.1 to 2.3 ns logic |
| 2 | corr_clk | result map `store`, port read, the scrubber's write-back data select, block RAM data input | 13.90 ns |
| 3, 2 | sram_clk | the shared logic's reset copy, routed 3.2 to 3.4 ns, through the end of capture to the scrub range | 8.83 to 10.34 ns, 1.29 ns logic |
| 4 | sram_clk | capture FIFO read reset copy, routed 3.18 ns across 30 columns, empty flag, to the read enable register | 9.92 ns |
| 1 | sram_clk | replay FIFO A's synchronized read Gray copy to its binary read pointer | 9.04 ns |

## Outcome

Runs 13 to 16 removed every worst path each run named, and routing is now 75 to 90 % of the delay of
the worst paths. sram_clk rose from 70.39 to 80.67 MHz (run 13) to
96.73 to 113.21 MHz; corr_clk met 75 MHz on one seed of run 15 but on none here. The release criterion
(every clock on the committed seed and one other) is not met. What limits both clocks now is the
placement of small control groups across the device rather than their logic: the static placer, kept
for its repeatable result (`runs/pnr-7.md`), places by wire length and leaves the reset copies, the
result map's decode and the FIFO read sides tens of columns from their loads. The floorplan of the
lanes and back end (`constraints/floorplan.csv`) is not used (README known issue 8).

The placement picture of this run was replaced by the one of `runs/pnr-19.md`.
