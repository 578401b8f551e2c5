# Place and route, run 2 (lane readout as a shift chain)

Netlist: `make synth` of the design with the lane quadrants' one-hot readout, then the same design
with the readout as a shift chain (commit 648a637), nextpnr-ecp5 0.11.1, `--85k --package CABGA554
--speed 7 --placer heap --router router2 --threads 6 --parallel-refine --timing-allow-fail`, seed 1.

The one-hot readout of each quadrant gathered 64 snapshots of 34 bits into one OR tree spread over
the quadrant. router2's congestion-by-net heatmap of the one-hot run at iteration 4 counts 68,712 of
88,180 overuse entries on lane-quadrant nets (10,794 in the transforms and accumulators, 4,397 in
the control block), so the readout became a chain that moves each snapshot to its neighbour, with the same interface to the transform.
All ten testbench scenarios pass with it.

| Readout | Placed wire length | Overused wires, router2 iteration 4 | Best later |
|---|---|---|---|
| one-hot | 525,123 | 39,281 | not reached, stopped at iteration 4 |
| shift chain | 399,980 | 16,288 | 19 to 72 from iteration 58 to 297, not resolved |
| shift chain, second placement | 398,964 | | 7 to 9 from about iteration 200 to 262, not resolved |

```
Info:     iter=260 wires=937411 overused=7 overuse=7 archfail=NA
Info:     iter=261 wires=937429 overused=9 overuse=9 archfail=NA
Info:     iter=262 wires=937447 overused=9 overuse=9 archfail=NA
```

Estimates after placement with the shift chain (no routed figures exist):

| Clock | Constraint | Estimate, first placement | Estimate, second placement |
|---|---|---|---|
| corr_clk | 75 MHz | 69.32 MHz | 65.76 MHz |
| sram_clk | 120 MHz | 51.59 MHz | 58.62 MHz |
| ctrl_clk | 50 MHz | 74.58 MHz | 75.76 MHz |
| fe_clk | 40.92 MHz | 135.12 MHz | 133.56 MHz |

The shift chain removed most of the congestion, but a handful of wires stay overused for hundreds of
iterations, so the design still has no routed result, and sram_clk is estimated at half its 120 MHz.
What holds the last wires and the sram_clk paths has not been found yet; neither is checked here.
