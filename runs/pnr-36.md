# Place and route, run 36 (code phase in 1/16 sample)

Netlist: `make synth` of commit 472c2d7, run 35's RTL with the code-phase change of `runs/detect-7.md`:
the control block forms `RESULT_DELAY` in 1/16 sample (a rounding constant and a slice of its shared
multiplier, and a subtraction of 8) and the replica generator starts its product at `2^30` instead of 0.
No SRAM or corr_clk control logic changed. `make pnr-release BUILD=... RELEASE_JOBS=4 PNR_THREADS=2`.

| Seed | Wire length | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Run 35 |
|---|---|---|---|---|---|---|
| 3 (committed) | 318,104 | 95.14 | 73.80 | 96.39 | 127.78 | 88.42, 125.09 |
| 1 | 331,330 | 84.47 | 68.71 | 108.42 | 119.19 | 77.26, 127.71 |
| 2 | 322,095 | 90.55 | 65.08 | 104.95 | 131.23 | 83.93, 121.57 |
| 4 | 310,549 | 83.76 | 71.20 | 101.44 | 119.06 | 77.10, 121.08 |

```
| seed1 | yes | 84.47 of 75.00 | 68.71 of 50.00 | 108.42 of 40.92 | 119.19 of 120.00 FAIL | met | pass | pass | FAIL |
| seed4 | yes | 83.76 of 75.00 | 71.20 of 50.00 | 101.44 of 40.92 | 119.06 of 120.00 FAIL | met | pass | pass | FAIL |
The committed placement passes, 1 of 3 other placements pass.
```

Hold, the crossing check (2,034 crossings) and the triplication check (747 registers) pass on all
four seeds. The small change of the netlist moved every placement, and sram_clk fell just below
120 MHz on seeds 1 and 4:

```
seed 1: sram.side_b.slot_valid_register -> scrub_read / hit logic -> controller.can_read_register.d
        -> issue_valid_register   8.39 ns, 6.89 ns routing, 5 LUTs from (52, 24) to (61, 54)
seed 4: sram.side_a.syndrome (3, 50) -> scrub_data decode -> replay_checked logic (23, 20)
        -> uncorrectable_register   8.40 ns, 7.11 ns routing, 4 LUTs
```

The seed 1 path is the one that runs 35 named on seeds 3 and 2. The seed 4 path took the uncorrectable
flag's `syndrome != 0` from the LUTs of the scrub correction's syndrome decode. Run 37 registers a
zero-syndrome flag beside the high-syndrome flag, so the uncorrectable flag is one level after its
registers.
