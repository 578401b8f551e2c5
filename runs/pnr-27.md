# Place and route, run 27 (FIFO block RAMs bound to sites at row 46)

Netlist: `make synth` of commit b839efe (run 24's, unchanged RTL). `make pnr-release BUILD=...
PNR_THREADS=2 RELEASE_JOBS=4` with `constraints/ram_regions.csv`: `scripts/floorplan.py` binds the
capture FIFO's block RAM to X6/Y46/EBR1, replay A's to X13/Y46/EBR0 and replay B's to X26/Y46/EBR2
before placement (the sites of seed 1 in `runs/pnr-26.md`), and the placer keeps them there.

| Seed | Wire length | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Run 24 |
|---|---|---|---|---|---|---|
| 3 (committed) | 313,539 | 86.39 | 68.75 | 104.20 | 110.16, fails | 82.20, 100.72 |
| 1 | 313,385 | 79.61 | 51.87 | 106.24 | 102.88, fails | 71.47, 100.22 |
| 2 | 318,340 | 88.70 | 69.95 | 101.37 | 97.07, fails | 77.93, 92.70 |
| 4 | 318,648 | 75.34 | 60.44 | 107.72 | 115.96, fails | 74.50, 103.28 |

Every seed routed. Hold is met, the crossing check passes (2,034 crossings, no failure) and the
triplication check passes (724 local triplicated registers, 12,942 flip-flops in all copies) on all
four. The wire length fell by about 8 % against run 24.

## Outcome

corr_clk is met on all four seeds (75.34 to 88.70 MHz, against two of four in run 24), and sram_clk
rose on every seed, by 2.7 to 12.7 MHz, to 97.07 to 115.96 MHz. It is still missed on every seed, so
the release criterion is not met. Seed 1 does not repeat its 121.83 MHz of run 26, because its
placement starts from the bound block RAMs and differs from there on.

The FIFO logic now sits at rows 14 to 35 beside the SRAM logic. The worst sram_clk paths left are:

```
seed 3: sram_reset_copies (28, 35) -> sram_status_link send select (56, 59) ->
        snapshot_copy[2].sent (60, 90)                    9.08 ns, 7.99 ns routing, 3 LUTs
seed 2: sram_status_link snapshot_copy[0].send (38, 36) -> increments carry (36, 53) ->
        link.source_copy[1].payload (35, 15)              10.30 ns, 9.22 ns routing
seed 4: side_b.controller.scrub_stage_register (56, 41) -> sram_b_oe_n output cell (126, 80)
                                                          8.62 ns, 7.44 ns routing
seed 1: capture_read_reset_copies (5, 36) -> capture FIFO empty -> read_enable_register (25, 25)
                                                          9.72 ns, 7.80 ns routing, 7 LUTs
```

The status link's source side spreads over rows 23 to 91 between the SRAM logic and the control
region, side B still sits at columns 38 to 122 around row 23 far from its pins in rows 11 to 83 of
column 126, and the capture read enable keeps its seven levels (known issue 21 of the README).

A region file whose only block RAM region holds no block RAM site (column 5 of row 46) stops the
placement as it should: `ValueError: no free DP16KD bel for core.capture_fifo.memory.0.0 in its
region` (`make pnr` with `RAM_REGIONS` pointing at that file).

The picture of this run was replaced by that of run 35, and that by run 37's (`pnr-37-placement.png`), so that one placement picture is kept.

The picture (`make picture`, seed 3) shows the SRAM sides and shared logic across the top left, with
the FIFOs, the replay merge and the control block below them.
