# Place and route, run 19 (links and unit registers in three copies)

Netlist: `make synth` of commit bef8e80. Against run 16 it adds the FIFO's delayed clear (commit
1bb740b), the second stage of reset copies (74525aa), the three copies of the SRAM subsystem's, result
map's, pass entry's, code RAM counters' and lock synchronizer's single registers (merged in 3092779)
with the address and control issue registers left single (a0673cf), and the eight control links in
three copies (merged in a2e07a9). Commit 13f3726 adds the corr_back pass state in three copies after
this run; its netlist was routed only by CI's seed 3 (README). `make pnr-release BUILD=...
PNR_THREADS=2 RELEASE_JOBS=4`, `--placer static` with the control block's region, plain router2, no
allow-fail option.

| | Run 16 (6b48ea4) | Run 19 (bef8e80) |
|---|---|---|
| LUT4 / flip-flops after synthesis | 27,930 / 40,999 | 31,599 / 45,158 |
| TRELLIS_COMB / TRELLIS_FF placed | 47,926 (57.3 %) / 40,719 (48.7 %) | 51,609 (61.7 %) / 44,878 (53.7 %) |
| crossings checked | 827 | 2,034 |
| local triplicated registers, flip-flops in all copies | 290, 4,632 | 626, 10,905 |

| Seed | Wire length after placement | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Hold | Crossings | Triplication |
|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 333,251 | 69.45, fails | 74.22 | 87.91 | 79.36, fails | met | pass | pass |
| 1 | 328,153 | 71.16, fails | 65.65 | 111.05 | 95.33, fails | met | pass | pass |
| 2 | 368,887 | 73.43, fails | 75.64 | 101.67 | 75.66, fails | met | pass | pass |
| 4 | 320,327 | 77.67 | 72.71 | 106.61 | 91.22, fails | met | pass | pass |

```
The committed placement FAILS, 0 of 3 other placements pass.
crossings: 2034, failures: 0
Triplicated instances: 0. Local triplicated registers: 626, 10905 flip-flops in all copies. Regions: 1.
```

sram_clk fell from 96.73 to 113.21 MHz (run 16) to 75.66 to 95.33 MHz, and corr_clk stayed between 69
and 78 MHz. Worst paths:

| Seed | Clock | Path | Length, routing |
|---|---|---|---|
| 1, 2, 3 | corr_clk | a destination copy of `corr_command_link`'s data, its vote, the front's step arithmetic into `carrier_step` | 13.62 to 14.40 ns, 11.5 to 12.3 ns |
| 4 | corr_clk | the replica source's `window_valid`, one net across 65 columns | 12.87 ns, 12.41 ns |
| 1, 3, 4 | sram_clk | a reset copy or the capture FIFO's read side at rows 68 to 76 through the read pointer's next Gray value to the capture read enable copies at rows 28 to 30 | 10.49 to 12.60 ns, 9.0 to 10.7 ns |
| 2 | sram_clk | a destination copy of `sram_command_link`'s data through the command decode and the load address to the capture read enable | 13.22 ns, 11.09 ns |

## Outcome

Every path that limits a clock now passes through the vote of a copy set that the placer spread away
from the logic it feeds: the links' destination copies in front of the front's step arithmetic and the
SRAM command decode, and the capture FIFO's read side 40 rows from the SRAM shared logic that reads
it. The release criterion is not met. Registering the voted command data beside each unit and a
region for the capture FIFO's read side next to the SRAM shared logic are the next steps; neither was
built in this run.

The placement picture of this run was replaced by the one of `runs/pnr-20.md`.
