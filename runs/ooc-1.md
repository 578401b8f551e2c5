# Out-of-context runs of the SRAM subsystem and the control block

Both units were synthesized alone (yosys `read_slang -D SYNTHESIS`, `synth_ecp5 -nowidelut`) and
placed and routed alone with nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7
--out-of-context --placer heap --router router2`, at a third above their clock.

## sram_subsystem, 160 MHz requested

The whole-design routes of `runs/pnr-3.md` gave sram_clk 65 to 67 MHz. Their worst paths ran from
the reset vote through the FIFO reset status and the shared replay control into SRAM B's replay
address register beside the right-hand pins, seven LUT levels and 13 ns of routing. The subsystem
was split into one `sram_side` per SRAM (controller, capture slot, replay read engine, ECC check)
and shared logic in the centre, and every crossing between them is now a register at each end, one
vote at most between. A replay side requests at most every other cycle (60 M reads/s against the
21.4 M needed), so its address and count step to values formed a cycle earlier; the credit level
became 504. `make model` passes with the new pipeline model (1,297,432 states, 124 s).

| Seed | Before (commit a9c60bd) | After (commit 89d831d) |
|---|---|---|
| 1 | 129.35 | 174.37 |
| 2 | 136.93 | 182.78 |
| 3 | 116.04 | 174.00 |
| 4 | 138.73 | 165.95 |

`--out-of-context` refuses the I/O primitives of `rtl/ecp5/` (flip-flops with `syn_useioff`,
`ODDRX1F`, tristates), so the three I/O wrappers were replaced by fabric stand-ins for these runs
only. The figures therefore leave out the I/O cells and the distance to the pins, which only the
whole-design route shows. The 155.1 MHz quoted earlier came from a different wrapper with real pins
and is not comparable.

## control, 67 MHz requested

router2 heatmaps put most of the late overuse of the whole-design routes in the control block
(`runs/pnr-3.md`, `runs/pnr-4.md`). The candidate ring became an addressed store in distributed RAM
read through one registered port, the multiplier operands are registered a clock ahead, and the
register read mux is a registered tree of five groups.

| | Before (commit a9c60bd) | After (commit 2038de3) |
|---|---|---|
| LUT4 | 4,151 | 3,410 |
| CCU2C | 408 | 400 |
| flip-flops | 2,631 | 2,072 |
| TRELLIS_DPR16X4 | 0 | 26 |
| placed wire length after refinement, seeds 1 and 2 | 24,227 and 24,795 | 20,072 and 21,196 |
| router2 iterations to no overuse, seeds 1 and 2 | 91 and 48 | 37 and 14 |
| Fmax, seeds 1 and 2 (MHz) | 72.27 and 70.60 | 79.38 and 68.92 |

A development bench, not committed, compared the old and the new control block over 100 seeds of
30 searches against emulated domains (ties, pass errors, differing reruns) and found identical
pass commands and results.
