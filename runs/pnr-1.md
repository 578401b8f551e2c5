# Place and route, run 1 (first whole-design attempts)

Netlist: `make synth` of the design as integrated at about 11:00 (24,222 LUT4, 8,760 CCU2C, 36,816
TRELLIS_FF, 72 DP16KD, 24 MULT18X18D), with `constraints/acq.lpf`, nextpnr-ecp5 0.11.1,
`--85k --package CABGA554 --speed 7 --timing-allow-fail`. None of the attempts finished routing.

| Attempt | Placer | Router | Outcome |
|---|---|---|---|
| seed 1 | static | router1 | block RAM overlap stuck at 36.1 % for 4,879 iterations (about 40 min), stopped |
| seed 2 | static | router1 | the same overlap, 36.1 % after 5,698 iterations, stopped |
| seed 1 | heap | router1 | placed in 17 min; 151,000 overused arcs after 2,160 s of routing, stopped |
| seed 1 | heap | router2 | 56,800 overused wires at iteration 2, 30,500 at iteration 8 and no longer falling, stopped |
| seed 1 | heap, `--threads 8 --parallel-refine` | router2 | the same stall, 31,300 at iteration 7, stopped |

```
Info:     iter=6 wires=992571 overused=31617 overuse=32836 archfail=NA
Info:     iter=7 wires=1002290 overused=30465 overuse=31560 archfail=NA
Info:     iter=8 wires=1012281 overused=30510 overuse=31548 archfail=NA
```

The first runs also showed that the LPF named the PLL clocks `clk_corr`, `clk_sram` and `clk_ctrl`,
which do not exist (`Warning: net 'clk_corr' does not exist in design, ignoring clock constraint`);
nextpnr fell back on the frequencies it derives from the PLL. The clock table now names `corr_clk`,
`sram_clk` and `ctrl_clk`, and the constraint check fails when a constrained net is missing.

Estimates after placement (heap, seed 1), before any routing:

| Clock | Constraint | Estimate |
|---|---|---|
| corr_clk | 75 MHz | 50.30 MHz |
| sram_clk | 120 MHz | 56.53 MHz |
| ctrl_clk | 50 MHz | 60.94 MHz |
| fe_clk | 40.92 MHz | 93.24 MHz |

Device use after packing: 43,452 TRELLIS_COMB (51 %), 36,536 TRELLIS_FF (43 %), 72 DP16KD (34 %),
24 MULT18X18D (15 %), 152 I/O, 132 IOLOGIC. The logic is half the device, so the stall points to
local congestion rather than capacity; its cause is under investigation, and the placer is heap from
here on.
