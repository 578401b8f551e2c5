# Place and route, run 3 (first complete routes)

Netlist: the design with the shift-chain lane readout (commit 648a637), nextpnr-ecp5 0.11.1,
`--85k --package CABGA554 --speed 7 --router router2 --timing-allow-fail`. The placements of run 2
were reloaded through a `--pre-place` script and routed again. Two placements routed completely:

```
Info:     iter=100 wires=934153 overused=0 overuse=0 archfail=0
Info:     iter=88 wires=935375 overused=0 overuse=0 archfail=0
```

| Clock | Constraint | Placement 1 (476 s routing) | Placement 2 (511 s routing) |
|---|---|---|---|
| corr_clk | 75 MHz | 73.58 MHz, fails | 74.79 MHz, fails |
| sram_clk | 120 MHz | 67.33 MHz, fails | 65.42 MHz, fails |
| ctrl_clk | 50 MHz | 63.07 MHz | 66.48 MHz |
| fe_clk | 40.92 MHz | 107.69 MHz | 100.41 MHz |

Worst paths: corr_clk runs from the unregistered two-of-three reset vote through the command
handshake's `dst_valid` and `pass_start` to the replica's clock enable, 13.4 to 13.6 ns with about
11.5 ns of routing; sram_clk runs from its reset vote through the FIFO reset status to SRAM B's replay
address register across the chip, seven logic levels and 13 ns of routing. Use after packing: 46,022
TRELLIS_COMB (55 %), 37,586 TRELLIS_FF (44 %), 75 DP16KD, 24 MULT18X18D.

Runs straight through (placement and routing in one command) still stall or diverge on a small
hotspot in the control block (the candidate list, the 82-bit multiplier datapath and the register
read mux hold 58 to 75 % of the late overuse in four mapped placements), so routing depends on the
placement. router1 does not finish on this design, so `make pnr` now uses router2. Next fixes:
register the voted resets and the `pass_start` fan-out, pipeline the FIFO reset status towards SRAM B,
and keep the confirmation candidates in a small RAM. Hold, the crossing check, the placement picture
and packing were not run on these routes.
