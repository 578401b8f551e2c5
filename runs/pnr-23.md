# Place and route, run 23 (shallower SRAM and corr_clk cones)

Netlist: `make synth` of commit ac39fbe, which brings the deepest register cones down in the SRAM
sides and controllers, the shared SRAM logic and the asynchronous FIFOs (`runs/ooc-6.md`), and in the
result map, the front end's sequencing and the back end's selects (`runs/ooc-5.md`). 32,802 LUT4,
9,046 CCU2C and 47,147 flip-flops, against 32,096, 9,022 and 45,861 in run 20's netlist.
`make pnr-release BUILD=... PNR_THREADS=2 RELEASE_JOBS=4`, `--placer static`, plain router2.

| Seed | Wire length after placement | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Run 20, corr_clk and sram_clk |
|---|---|---|---|---|---|---|
| 3 (committed) | 332,051 | 75.83 | 66.19 | 85.14 | 97.00, fails | 75.51, 103.63 |
| 1 | 354,430 | 81.73 | 69.93 | 109.06 | 90.67, fails | 78.22, 96.25 |
| 2 | 327,270 | 79.22 | 74.00 | 86.66 | 94.73, fails | 72.74, 87.77 |
| 4 | 346,578 | 82.75 | 71.87 | 95.74 | 88.14, fails | 77.05, 85.88 |

Hold is met on every seed, the crossing check passes (2,034 crossings, no failure) and the
triplication check passes (700 local triplicated registers, the control region alone).

## Cause

corr_clk is met on all four seeds for the first time, by 0.8 to 7.8 MHz. sram_clk is not better. The
worst sram_clk paths of seeds 3 and 1 no longer run through the scrub engine or the capture read
enable. Both begin at the shared SRAM logic's reset vote, which drove 166 LUT inputs over the left
half of the device, 96 of them in the replay and scrub word ranges:

```
seed 3: core.sram.shared_reset_copies.copy_a (28, 73) -> core.sram.rst vote (28, 43)
        -> replay[0].half carry -> replay[0].last_register (11, 12)      10.31 ns, 9.43 ns routing
seed 1: core.sram.shared_reset_copies.copy_a (46, 60) -> core.sram.rst vote (39, 21)
        -> finished, flag_bit logic -> take[1].taking_register (38, 20)  11.03 ns, 9.53 ns routing
```

The full netlist also kept the SRAM sides deeper than the sides alone: 7 to 8 LUT levels into the
scrub state and the controller's gap counter, against 5 when `sram_subsystem` is synthesized alone.
ABC maps a module for the delay of its slowest path and then recovers area on every other path up to
that delay. In the flattened design that delay is set by a ctrl_clk path (mapped delay 5,206 against
2,635 for the SRAM subsystem alone, from the yosys log), so the sram_clk cones were relaxed.

## Fixes for the next run

- The SRAM subsystem is mapped to LUTs as its own module and flattened after (`scripts/synth.tcl`).
- Each side's word ranges take their reset from their own reset copies, and the ranges and their arm
  load from registered copies of the end of capture and the pass start, one for each half of each
  side's range, instead of two votes with 138 loads each.
- Each side's replay reads and scrub engine take their reset from their own reset copies.
