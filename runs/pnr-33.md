# Place and route, run 33 (run 32's RTL with the held candidate of the confirmation rule)

Netlist: `make synth` of commit 3fb005c, run 32's RTL (`runs/pnr-32.md`) merged with the held
candidate in the control block (14 more flip-flops, about 100 fewer LUTs in the control block) and
the SRAM subsystem unit test. `make pnr-release BUILD=... RELEASE_JOBS=4 PNR_THREADS=2` with run 27's
floorplan.

| Seed | Placer wire length | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Run 32 |
|---|---|---|---|---|---|---|
| 3 (committed) | 318,591 | 81.54 | 70.80 | 113.71 | 103.52, fails | 81.74, 120.38 |
| 1 | 330,056 | 77.48 | 74.11 | 116.70 | 110.78, fails | 91.48, 120.79 |
| 2 | 311,068 | 84.11 | 71.27 | 115.87 | 117.76, fails | 74.65, 102.71 |
| 4 | 312,290 | 82.62 | 68.84 | 112.38 | 103.87, fails | 80.33, 127.57 |

Hold is met, and the crossing and triplication checks pass (730 local triplicated registers, 12,960
flip-flops) on all four seeds. corr_clk is met on all four.

## Outcome

The small change in the control block moved every placement, and sram_clk fails on all four seeds
(103.52 to 117.76 MHz), where run 32 met it on three. The worst sram_clk path of seeds 3, 1 and 4 is
the one that run 32 named next on seeds 2 and 3: the vote of the board reset synchronizer
(`sram_counter_rst`) or'ed with the request reset into `sram_reset_source`, one net that reaches the
first stage of every sram_clk reset copy unit across the die.

```
seed 3: resets.sram_board_reset.chain_a (44, 45) -> sram_counter_rst LUT (44, 83) -> ...
                                                  9.66 ns, 8.64 ns routing
seed 1: sram_counter_rst LUT (44, 77) -> capture_read_reset_copies.reset_in LUT (29, 37) -> ...
                                                  9.03 ns, 8.15 ns routing
seed 2: reset_n pin (119, 95) -> board_reset LUT (27, 44), 7.23 ns of routing, 8.49 ns
```

Registering `sram_reset_source` in copies before it fans out to the reset copy units is the next
change; it was not made in this series.
