# Place and route, run 9 (reset copies beside each unit, registered FIFO flags)

Netlist: `make synth` of commit b3a600b (27,687 LUT4, 8,965 CCU2C, 40,517 flip-flops, 108 DP16KD,
24 MULT18X18D, 41 TRELLIS_DPR16X4). Against run 8 it gives each unit its own three registered
copies of the domain reset and registers each FIFO side's in-reset level and its empty or full
flag in three copies. `make pnr-release BUILD=... PNR_THREADS=2`, four seeds side by side with
`--placer static` and the control block's region, no allow-fail option, on a machine that also ran
the full-length simulations, the upset campaign and the scenarios (load 8 to 10 on 15 cores).

| Seed | SA placement time | Wire length after placement | Routed at iteration | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Hold | Crossings | Triplication |
|---|---|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 1,661 s | 295,660 | 64 | 65.98, fails | 65.85 | 84.07 | 86.45, fails | met | 827, pass | pass |
| 1 | 2,162 s | 290,878 | 110 | 66.60, fails | 63.55 | 105.97 | 91.36, fails | met | pass | pass |
| 2 | 1,508 s | 292,213 | 93 | 70.42, fails | 63.98 | 89.33 | 96.32, fails | met | pass | pass |
| 4 | 1,597 s | 292,765 | 80 | 68.43, fails | 71.50 | 85.32 | 86.97, fails | met | pass | pass |

```
The committed placement FAILS, 0 of 3 other placements pass.
```

Against run 8, corr_clk rose from 46.58 to 68.22 MHz to 65.98 to 70.42 MHz and sram_clk from 64.86 to
78.17 MHz to 86.45 to 96.32 MHz. No worst path starts at a domain reset any more. Each seed's worst
corr_clk path is now in a scrubbed block RAM's control:

| Seed | Worst corr_clk path | Length |
|---|---|---|
| 3 | code generator load address, through the code RAM scrubber's same-word comparison, to the scrub read's clock enable of code RAM block RAMs 25 to 40 columns away | 15.16 ns |
| 4 | the same path | 14.61 ns |
| 1 | result map decode register, through the SECDED decoder, to the uncorrectable counter | 15.02 ns |
| 2 | result map decode register, through the decoder and the scrubber's count adder, to the corrected counter | 14.20 ns |

```
routing 3.78 7.27 Net core.correlator.front.code_address[6] (34,83) -> (64,83)
routing 2.12 10.63 Net core.correlator.front.code_scrubber.written_since[1] (64,83) -> (30,83)
routing 1.37 12.97 Net core.correlator.front.scrub_read (30,83) -> (46,83)
routing 1.68 14.86 Net core.correlator.front.code_memory.memory.0.2_CEB (46,83) -> (71,82)
setup 0.30 15.16 Source core.correlator.front.code_memory.memory.0.0.CEB
2.63 ns logic, 12.53 ns routing
```

The result map's scrub read clock enable was third on seed 3 (14.28 ns). The worst sram_clk paths run
from the SRAM capture state through the capture FIFO's pop into its registered empty flag, where
synthesis had shared the two comparisons into one behind the pop (seeds 1 and 2, 10.38 and 10.95
ns), and from a replay FIFO's in-reset level through the pass start into the SRAM scrub range
(seed 3, 11.57 ns). On seed 4 it runs from side B's syndrome register at its pins across the die to
side B's scrub walk (11.50 ns).

Next, in commit 3be047a: the scrubber's read enable comes from its state alone and a read that meets
a functional write of its word is issued again; the result map counts host decodes a clock later
from registered flags; each SRAM side registers its single-error flag with the syndrome; the FIFO's
comparisons carry keep; the scrub range takes the pass start from its register.
