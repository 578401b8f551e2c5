# Place and route, run 13 (run 12 repeated on a new machine, worst paths read)

Netlist: `make synth` of commit 0b3633e, whose RTL is that of commit 845ac06 (run 12). `make
pnr-release BUILD=... SEEDS="3 2" RELEASE_JOBS=2 PNR_THREADS=2`, `--placer static` with the
control block's region, no allow-fail option.

| Seed | SA placement time | Wire length after placement | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Hold | Crossings | Triplication |
|---|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 742 s | 296,857 | 68.84, fails | 68.37 | 77.89 | 80.67, fails | met | pass | pass |
| 2 | 679 s | 308,661 | 71.55, fails | 65.33 | 84.67 | 70.39, fails | met | pass | pass |

Every clock figure equals run 12 to the hundredth of a MHz: seed 3 as routed by `make pack-ci`
in the CI dry run of commit 845ac06, seed 2 as routed by the release run, each on an earlier
machine. The static placer therefore repeats its result from one netlist and seed across
machines and across the allow-fail option.

## Worst paths

| Seed | Clock | Worst path | Length |
|---|---|---|---|
| 3 | sram_clk | capture FIFO read side: reset copy, in-reset, pop, the pointer increment and a second increment for the pointer one ahead, Gray conversion, into `gray_popped` | 12.40 ns, 37 segments |
| 2 | sram_clk | the same path into another copy | 14.21 ns, 33 segments |
| 3 | fe_clk | the capture FIFO write side's equivalent into `gray_pushed` (met) | 12.84 ns |
| 3 | corr_clk | result map host decode: `decode_code`, syndrome, the correction of all 96 data bits, the word select, `read_data` | 14.53 ns, 12.40 ns of it routing |
| 2 | corr_clk | result map `store`, through the port address and the scrubber's same-clock comparison, to the block RAM clock enable | 13.98 ns |

```
Info:      logic  0.21  7.99 Source core.correlator.back.results.read_data_TRELLIS_FF_Q_14_DI_LUT4_Z_D_...
Info:    routing  5.39  13.38 Net core.correlator.back.results.read_data_TRELLIS_FF_Q_14_DI_LUT4_Z_D_...
Info: 2.12 ns logic, 12.40 ns routing
```

The fall of sram_clk in run 12 is thus the Gray copy of the pointer one ahead, formed after the
pop by two carry chains in series, which commit 845ac06 added.

## Fixes that followed

- Commit d0eab1f: the next pointer is a selection between the voted pointer and its increment,
  and the next Gray copies a selection among the Gray votes and the Gray value two ahead, all
  formed before the pop or push arrives.
- Commit 54b2089: the host decode selects the word's 32 code bits beside the syndrome and
  corrects only them (out of context 95.95 to 107.05 MHz, `make ooc TOP=result_map FREQ=75
  SEED=1`).
- Commit f643e31: the result map's scrub write-back waits for a clock with an idle functional
  port, so the address comparison no longer reaches the block RAM enables.
- Commits 582f84c and 73240c1 remove two paths of run 11: the SRAM scrub walk moves a cycle
  after the advance, and the replay merge forms the end of the stream ahead.
