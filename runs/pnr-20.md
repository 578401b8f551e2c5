# Place and route, run 20 (command staged beside each unit)

Netlist: `make synth` of the tree of commit 67eb0f6: run 19's netlist with the corr_back pass state in
three copies (commit 13f3726) and the received command of both command ports staged once more in three
copies loaded with the arrival (commit 67eb0f6), 32,096 LUT4 and 45,861 flip-flops. The main line's
RTL, scripts and constraints are those of commit 67eb0f6 from commit 900a3cd on: a rewrite of
corr_back's next-state block (commit 3688e22) changed the netlist, CI routed seed 3 of it at corr_clk
71.40 and sram_clk 88.09 MHz, and it was reverted so the committed seed names this run's placement. `make
pnr-release BUILD=... PNR_THREADS=2 RELEASE_JOBS=4`, `--placer static` with the control block's region,
plain router2, no allow-fail option.

In run 19 the worst corr_clk path of three seeds ran from a destination copy of `corr_command_link`'s
data, which the placer keeps at the crossing, through its vote into the front's step arithmetic, and
the worst sram_clk path of seed 2 the same way into the SRAM command decode. The staged copies have
only the unit's logic as loads.

| Seed | Wire length after placement | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Run 19, corr_clk and sram_clk |
|---|---|---|---|---|---|---|
| 3 (committed) | 326,207 | 75.51 | 73.92 | 82.73 | 103.63, fails | 69.45, 79.36 |
| 1 | 322,454 | 78.22 | 73.19 | 100.42 | 96.25, fails | 71.16, 95.33 |
| 2 | 337,987 | 72.74, fails | 70.97 | 104.58 | 87.77, fails | 73.43, 75.66 |
| 4 | 343,642 | 77.05 | 76.52 | 101.87 | 85.88, fails | 77.67, 91.22 |

Hold is met, the crossing check passes (2,034 crossings, 0 failures) and the triplication check passes
(630 local triplicated registers, 11,613 flip-flops in all copies, none merged) on all four seeds.
52,106 TRELLIS_COMB (62.3 %) and 45,581 TRELLIS_FF (54.5 %) are placed.

```
| /var/cache/acq/r20/pnr/seed3 | yes | 75.51 of 75.00 | 73.92 of 50.00 | 82.73 of 40.92 | 103.63 of 120.00 FAIL | met | pass | pass | FAIL |
The committed placement FAILS, 0 of 3 other placements pass.
```

corr_clk now passes on the committed seed and on seeds 1 and 4, and sram_clk rose by 1 to 24 MHz on
three seeds and fell by 5 on seed 4. No path from the command data copies is among the worst paths
any more, but the valid copy of `sram_command_link` starts the worst sram_clk path of seed 1:

| Seed | Clock | Worst path | Length, routing |
|---|---|---|---|
| 1, 2 | corr_clk | an accumulator's read group through its stored cell into the other unit's write sum | 12.78 to 13.75 ns, 9.6 to 11.0 ns |
| 3 | corr_clk | replay FIFO A's read reset copy through the merge bookkeeping, 5.61 ns across 64 columns | 13.24 ns, 11.33 ns |
| 4 | corr_clk | result map host decode into the `read_data` copies | 12.98 ns, 10.65 ns |
| 1, 2 | sram_clk | the command valid copy or the shared reset copy to the capture read enable copies | 10.39 to 11.39 ns |
| 3 | sram_clk | side B's scrub walk to its scrub request | 9.65 ns, 7.73 ns |
| 4 | sram_clk | side A's reset net, 5.71 ns over 37 rows, to its decode flag copies | 11.64 ns, 10.56 ns |

## Outcome

The release criterion is still not met, because sram_clk fails on every seed (85.88 to 103.63 MHz
against 120). The worst sram_clk paths are reset copies and capture read enable copies that the
placer put tens of rows from their loads, which the next runs must keep together with their unit.

Placement of seed 3 by `scripts/placement_picture.py --depth 3` on its routed design:

The placement picture of this seed was replaced by that of run 24 (`pnr-24.md`).
