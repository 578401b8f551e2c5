# Place and route, run 30 (replay B's block RAM beside its pins, and the capture block RAM mid-chip)

Netlist: `make synth` of commit 2ea57e6, the RTL of run 27 (commit b839efe). `make pnr-release
BUILD=... PNR_THREADS=2 RELEASE_JOBS=4` with two `RAM_REGIONS` files in place of
`constraints/ram_regions.csv`, both run side by side:

| Variant | capture FIFO | replay A | replay B |
|---|---|---|---|
| run 27 | X6/Y46 | X13/Y46 | X26/Y46 |
| right | X6/Y46 | X13/Y46 | X120/Y46 |
| middle | X64/Y46 | X13/Y46 | X120/Y46 |

Cause. Side B's pins lie in column 126 (rows 11 to 83), but in run 27 its logic sat at columns 38 to
122 around row 23, and one worst sram_clk path ran 70 columns from side B's controller to its output
enable. Replay B's block RAM at X26 was taken to pull side B's read path to the left. The middle
variant also put the capture FIFO, which feeds both sides, half way between them.

| Seed | right: corr_clk (75) | right: sram_clk (120) | middle: corr_clk | middle: sram_clk | Run 27 |
|---|---|---|---|---|---|
| 3 (committed) | 71.24, fails | 110.51, fails | 76.14 | 105.57, fails | 86.39, 110.16 |
| 1 | 76.25 | 101.52, fails | 82.59 | 112.25, fails | 79.61, 102.88 |
| 2 | 74.94, fails | 99.64, fails | 81.87 | 111.69, fails | 88.70, 97.07 |
| 4 | 79.20 | 98.15, fails | 71.66, fails | 99.87, fails | 75.34, 115.96 |

Every seed routed, hold is met and the crossing and triplication checks pass on all eight placements.
ctrl_clk and fe_clk are met everywhere (55.00 to 69.93 and 98.10 to 111.84 MHz).

## Outcome

Neither variant helps. sram_clk is no higher than in run 27 on any seed's best, and corr_clk fails on
two seeds of the right variant and one of the middle. Side B's logic did not follow its block RAM:
its median column stayed at 46 (42 in the middle variant, seed 2), because the capture path and the
shared SRAM logic hold it on the left. The replay B FIFO's write-side flags then crossed 55 to 65
columns back to the shared logic:

```
right, seed 1: replay_b_fifo.write_copy[1].held (106, 21) -> wr_in_reset (99, 23) ->
               sram.replay_a_in_reset (35, 23) -> sram.replaying_register     9.85 ns, 8.14 ns routing
right, seed 4: the same path from (92, 48)                                   10.19 ns, 8.48 ns routing
```

On the other seeds the worst path is again the SRAM status link: the vote of the sram_clk reset
copies through the send select to the sent counts, which lie at rows 60 to 90, 35 to 55 rows below
the SRAM logic:

```
right, seed 3:  sram_reset_copies (39, 35) -> status link send select (46, 80) -> sent (55, 86)
                9.05 ns, 7.96 ns routing
middle, seed 2: status link send copy (35, 37) -> send select (37, 68) -> sent (41, 90)
                8.95 ns, 7.87 ns routing
```

The status link's 1,539 cells spread over rows 24 to 91 in both variants, with its ctrl_clk side
below the control region beside the other links' receivers. The floorplan of run 27 stays in
`constraints/ram_regions.csv`; the two variant files were not committed.
