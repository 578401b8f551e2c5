# Place and route, run 38 (word counts kept through an sram_clk reset)

Netlist: `make synth` of commit 0e38e58. The SRAM subsystem's word counts and the SRAM status link
take the sram_clk counter reset, which follows `reset_n` alone, in place of the domain reset, the
grant registers that step the counts have no reset, and a reset tag travels in the SRAM status
snapshot (`doc/clocks_resets.rst`, Clock crossings). 53,433 LUT4 and 47,061 flip-flops.
`make pnr-release BUILD=... RELEASE_JOBS=4 PNR_THREADS=2`.

```
| seed3 | yes | 92.89 of 75.00 | 69.19 of 50.00 | 103.93 of 40.92 | 116.12 of 120.00 FAIL | met | pass | pass | FAIL |
| seed1 | yes | 93.32 of 75.00 | 69.36 of 50.00 | 111.94 of 40.92 | 113.53 of 120.00 FAIL | met | pass | pass | FAIL |
| seed2 | yes | 87.93 of 75.00 | 68.51 of 50.00 | 104.21 of 40.92 | 130.33 of 120.00 | met | pass | pass | pass |
| seed4 | yes | 85.93 of 75.00 | 73.28 of 50.00 | 111.41 of 40.92 | 114.40 of 120.00 FAIL | met | pass | pass | FAIL |
The committed placement FAILS, 1 of 3 other placements pass.
```

| Seed | corr_clk (75) | sram_clk (120) | Run 37 |
|---|---|---|---|
| 3 (committed) | 92.89 | 116.12 | 75.18, 129.82 |
| 1 | 93.32 | 113.53 | 89.33, 122.07 |
| 2 | 87.93 | 130.33 | 88.85, 117.98 |
| 4 | 85.93 | 114.40 | 82.49, 135.67 |

## Cause

On seeds 3 and 1 the worst sram_clk path starts at the second stage of the word counts' reset copy
unit (`sram.count_reset_copies`), which now took the counter source:

```
seed 3: count_reset_copies.copy_c (21,85) -> vote LUT (29,16) -> command_seen LUT (36,33)
        -> reset_echo_register.copy_b   8.61 ns, 7.53 ns routing, 4.58 ns in the first net
seed 1: count_reset_copies.copy_c (38,85) -> vote LUT (33,14) -> count_partial LUT
        -> capture_limit_register.copy_b   8.81 ns, 7.93 ns routing
```

The placer put the whole unit beside the counter source copies and the `reset_n` synchronizer at
Y85, because those few source flip-flops now pulled it, while the counts that it resets lie near
Y16. Seed 4's worst path is side B's syndrome tree from the read data, as in earlier runs.

## Fix

The counts need no reset. Each capture command reloads them, nothing reads them before the first
capture, and they must keep their values through a domain reset in any case. Commit 827f19b
removes the reset and the unit, leaving the reset tag's registers without a reset too. Run 39
places that RTL.
