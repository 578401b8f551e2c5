# Place and route, run 8 (release runs of the protected datapath)

Netlist: `make synth` of commit 6b947ab, whose RTL is that of commits 6a5e357 to 953c7b3 (27,541 LUT4,
8,925 CCU2C, 40,544 flip-flops, 108 DP16KD, 24 MULT18X18D, 41 TRELLIS_DPR16X4). Against run 7 it adds
the triplicated FIFO pointers and reset handshakes, the voted PPS event, the three reset request copies,
the triplicated corr_clk sequencing registers, the pipelined replay merge and lane operands, the SRAM
scrub engines with the registered capture word and the per-pin-group copies, and the scrubbed result
map. The control block is still one copy. `make pnr-release BUILD=... PNR_THREADS=2`, four seeds side by
side with `--placer static` and the control block's region of `constraints/regions.csv`, no allow-fail
option, 48 min 43 s for all four on a machine shared with other work.

| Seed | SA placement time | Wire length after placement | Routed at iteration | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Hold | Crossings | Triplication |
|---|---|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 1,709 s | 288,076 | 90 | 58.22, fails | 76.00 | 107.00 | 73.06, fails | met | 827, pass | pass |
| 1 | 2,156 s | 279,124 | 60 | 59.03, fails | 71.96 | 94.40 | 64.86, fails | met | pass | pass |
| 2 | 1,705 s | 286,702 | 79 | 68.22, fails | 72.82 | 90.38 | 78.17, fails | met | pass | pass |
| 4 | 1,447 s | 298,814 | 55 | 46.58, fails | 69.88 | 94.66 | 67.87, fails | met | pass | pass |

```
The committed placement FAILS, 0 of 3 other placements pass.
```

Every seed routed, hold is met, the crossing check lists 827 crossings (677 in run 7) with none failing,
and the triplication check finds 253 local triplicated registers (4,464 flip-flops in all copies) with no
copy merged. Use after packing (seed 3): 47,241 TRELLIS_COMB (56 %), 40,264 TRELLIS_FF (48 %), 108 DP16KD
(51 %), 24 MULT18X18D (15 %).

Both corr_clk and sram_clk are far below run 7 (corr_clk 73 to 80 MHz, sram_clk 97 to 108 MHz on the
netlist of commit 3cc7246), although each unit met its out-of-context target (`runs/ooc-2.md`,
`runs/ooc-3.md`). The worst path of every seed starts at a domain reset:

```
clk-to-q  0.46  0.46 Source resets.corr_reset_copies.copy_a_TRELLIS_FF_Q.Q
routing   5.82  7.47 Net corr_rst (13,49) -> (63,40)
logic     0.21  7.67 Source core.replay_a_fifo.read_copy[0].read_acknowledge_sync.q_LUT4_D_Z_LUT4_D.F
...       0.21  9.78 Source core.replay_a_fifo.rd_pop_LUT4_Z.F
...       0.21 10.38 Source core.correlator.front.merge.issue_LUT4_Z.F
routing   2.51 12.88 Net core.correlator.front.merge.book_... (65,45) -> (33,33)
routing   2.33 15.67 Net core.correlator.front.merge.book_... (33,33) -> (63,40)
setup     0.00 17.18 Source core.correlator.front.merge.bookkeeping.copy_a_TRELLIS_FF_Q_27.M
2.33 ns logic, 14.84 ns routing
```

The vote of the three reset copies sits beside the reset synchronizers at the left edge and reaches the
replay FIFOs across the die. The triplicated FIFO's in-reset level, formed from the reset and the voted
handshake copies, then runs through the read enable and the replay merge's issue into the merge's voted
bookkeeping, whose copies the placer spread 30 columns apart. The sram_clk path is the same kind: the
sram_clk reset through the replay FIFO's write-side reset copies into the capture state and the SRAM
scrub range registers at the left pins (13.69 ns, 12 ns of it routing). In run 7 the pointers and the
handshake were single registers with a synchronous reset, and the merge's bookkeeping was one copy.

Next: give each FIFO side and the replay merge a registered, triplicated copy of its domain reset next
to it (so the in-reset level is a register output, with the Murphi pipeline model and the protocol
chapter updated for the extra cycle), keep each voted register's copies together with a small region
of their unit, and route again.

The placement picture of this run was replaced by the one of `runs/pnr-11.md`.

`make picture` of seed 3: the lane quadrants on the right, the back end at the lower left, the control
block (one copy) in its region on the left, the correlator front below it and the SRAM sides at their
pins.

## CI placement

Heap stops with the control block's region (`Unable to find legal placement for cell
'core.controller.ecc_total[1]_TRELLIS_FF_Q_15_DI_LUT4_Z_3'`), as it did with the lane regions of run 7,
so `make pack-ci` was changed to place without regions. That run (seed 3, heap with parallel
refinement, three threads, on the shared machine) routed at iteration 93 after 32 minutes, close to its
35-minute limit, and packed a bitstream of 1,301,066 bytes:

```
Info:     iter=93 wires=952775 overused=0 overuse=0 archfail=0
Info: Max frequency for clock             '$glbnet$ctrl_clk': 73.27 MHz (PASS at 50.00 MHz)
Warning: Max frequency for clock             '$glbnet$corr_clk': 71.83 MHz (FAIL at 75.00 MHz)
Warning: Max frequency for clock             '$glbnet$sram_clk': 65.44 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock '$glbnet$fe_clk$TRELLIS_IO_IN': 81.21 MHz (PASS at 40.92 MHz)
```

Because that left almost no margin and a heap placement does not repeat itself, `make pack-ci` now
places the committed seed as the release does (`--placer static`, two threads, the control block's
region), with a limit of 90 minutes and no fallback seed, so CI routes the placement that routed here.

The CI dry run of commit 349ca36, whose netlist adds the reset hold-off of the result map's write
(commit 69bfd65), placed seed 3 this way in its own run of `make pack-ci` and routed it at iteration
77 in about 50 minutes of its 56-minute run, with corr_clk 73.25 MHz, sram_clk 79.81 MHz, ctrl_clk
72.93 MHz and fe_clk 104.56 MHz, and packed a bitstream of 1,269,574 bytes. The figures differ from
seed 3 above because the netlist differs by that change.
