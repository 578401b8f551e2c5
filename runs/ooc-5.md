# LUT depth of the corr_clk units and their out-of-context runs

corr_clk met its 75 MHz on the committed seed with little to spare, and its deepest cones in the
synthesized netlist of run 21 had 8 to 11 LUT levels, against about six that a 13.3 ns cycle carries
with routing. The depth of every register input was listed from the synth_ecp5 netlist (LUT4 and
CCU2C cells counted as levels, a carry-in as 0.1 to 0.3) before and after the changes. Each unit was
then placed and routed alone with `make ooc TOP=<unit> FREQ=100 SEED=<n>`, seeds 1 to 3, before
(commit 9e6b4db) and after (commit of this record).

## Cause and fix

The result map formed the syndrome of the host read, selected the host word and corrected it in one
clock (11 levels into the copies of `read_data`). The syndrome, as two one-hot halves, the parity and
the selected code bits are now registered in a voted check stage, so a map read leaves the result map
five corr_clk cycles after its request instead of four (see the interface chapter). The SECDED
encoder and syndrome were chains of XORs that synthesis did not rebalance. They are now one
reduction per bit, and the encoder's overall parity is taken from the data bits alone. The scrub
engine compares the functional port's write and read addresses separately, and its wait count no
longer depends on the same-word test.

The front end's step registers, sequencer, replay bookkeeping and pass timer compared counts and
decoded the pass command in the clock of their decision. The ends of the word, lead, segment and block
counts are now flags formed a clock ahead, the replay bookkeeping picks among four outcomes kept as
separate nets, and the step decision meets the abort and the samples in its last gate. Each formed
value has a simulation assertion. In the back end each accumulator keeps its own one-hot group
select, and the peak search keeps its comparisons as separate nets.

## Depth in the full netlist (levels)

| corr_clk endpoint | Run 21 | After |
|---|---|---|
| `results.read_data_register` | 11 | 5 |
| `results.scrubber.scrub_write_word` | 10 | 5 |
| `results.host_uncorrectable_register` | 10 | 5 |
| `results.stored_code` | 9 | 5 |
| `results.port_entry_register` | 8 | 7 |
| `results.host_corrected_register`, `results.scrubber.wait_count` | 8 | below 5 |
| `results.check_code_register` (new) | | 7 |
| `front.merge.bookkeeping` | 9 | 7 |
| `front.merge.held` | 8 | 8 |
| `front.code_scrubber.wait_count` | 9 | below 5 |
| `front.code_scrubber.state`, `code_memory.scrub_read` | 8 | 5, 6 |
| `front.sequencer` | 8 | 6 |
| `front.*_step` | 8 | 5 to 6 |
| `front.generator.write_word` | 8 | 5 |
| `front.timer.state` | 5 | 7 |
| `front.replica_source.next_word` | 7 | 8 |
| `back.search.peak` (enable) | 7 | 8 |
| `back.unit[*].accumulator.write_sum` | 7.7 | below 5 |
| lanes' `chain_q` | 9.3 | 9.3 |

The deepest corr_clk cone falls from 11 to 8 levels, and apart from the lanes' carry chains no cone
has 9 or more levels, against six before. Out of context the deepest cone of `result_map` falls from 8
to 5.6 levels, of `corr_front` from 7 to 6.3 and of `corr_back` from 9 to 7.

## Out-of-context runs

| Unit | Seed | Before (MHz) | After (MHz) |
|---|---|---|---|
| `result_map` | 1 | 101.45 | 100.58 |
| | 2 | 93.27 | 125.36 |
| | 3 | 101.72 | 123.52 |
| `corr_back` | 1 | 90.21 | 98.39 |
| | 2 | 90.01 | 95.90 |
| | 3 | 88.71 | 91.92 |
| `corr_front` | 1 | 95.37 | 120.11 |
| | 2 | 110.14 | 123.93 |
| | 3 | 112.27 | 109.28 |

| Unit | LUT4 before | LUT4 after | Flip-flops before | Flip-flops after |
|---|---|---|---|---|
| `result_map` | 1,065 | 1,135 | 873 | 1,056 |
| `corr_front` | 1,865 | 1,933 | 1,952 | 1,964 |
| `corr_back` | 4,375 | 4,269 | 5,924 | 6,124 |

`result_map` and `corr_front` pass 100 MHz on all three seeds. The worst paths of `result_map` now
run from the vote of `port_read` into a block RAM address or data input, and those of `corr_front`
from a reset copy to the code generator and the replica. `corr_back` stays below 100 MHz on all
three seeds, and its worst paths are routes rather than logic:

```
seed 1  unit[3].accumulator.table_write -> step_lane CE           1.71 ns logic, 8.46 ns routing
seed 2  results.port_read_register.copy_c -> results.memory DIA16  1.49 ns logic, 8.94 ns routing
seed 3  quadrant[2].transform.valid_c -> bin store address ADB5    0.86 ns logic, 10.02 ns routing
```

## Not done or not checked

The whole design was not placed and routed, so the corr_clk margin on the committed seed is not
measured here. The replay gearbox (`merge.held`), the peak search's update enable and the replica's
word decode keep 8 levels, and the pass timer's start decision rose to 7 because the pass command's
tests of the block start and block count still stand before it. The lanes' `chain_q` cones are
carry chains and were left alone. `corr_back` needs shorter routes between the accumulators, the
transforms and the result map rather than fewer levels.
