# Single-upset campaign, run 5 (the RTL after runs 13 to 16)

`make seu SEU_JOBS=6 SEU_OPTIONS="--simulator ... --targets ... --netlist ... --with-copies"` on the tree
of commit 8431fbd, seed 1557900742, on a machine shared with the CI dry run. The plan comes from the
netlist built with the testbench's parameters: 10,020 protected register bits, matching the netlist's
count (73 fewer than run 4, mainly the FIFO read sides' unused write-pointer copies removed in commit
12411bd), and 61,080 RAM words.

| Figure | Value |
|---|---|
| runs | 36 (12 register and RAM runs, 24 datapath runs) |
| register bits flipped | 4,482, every bit whose three copies are built |
| register flips whose copies agreed again within 256 clocks | 4,482 |
| RAM words flipped (SRAM capture words, FIFO words with SECDED, code RAM, result map) | 61,080 |
| register and RAM runs failed | 0 |
| golden run | 111 s |

```
seu: seed 1557900742, 36 runs, 0 failed, 4482 register flips, 4482 agreed again within 256 clocks, 61080 RAM words flipped
```

The RTL changes of this run's commits (scrub write-back waiting and encoded in a state of its own, the
SRAM scrub walk a cycle after its advance, scrub request, capture read enable, map entry and merge
bookkeeping formed ahead, FIFO Gray copies by selection, a reset copy for the SRAM word counts) thus
keep every built copy correctable within the bound, and every RAM word flip corrected and counted.

## Datapath sample

| Flipped bit | Outcome |
|---|---|
| 16 bits (merge, replica source, carrier phase, timer, scrubber states, accumulators, back end pending flag) | no change |
| `replica_source.pointer` bit 4, `replica_source.fetch` bit 0 | a map entry changed, not the report |
| `back.state` bit 2 (drain sequencer) | `RESULT_STATUS` 0x10b against 0x103: the pass stopped and its time limit ended it, so bit 3 (time or run limit) is set; the detection, cell, delay, peak and floor are the same |
| `quadrant[1].transform.store_slice[15].bank.read_data` bit 0 | `SEARCH_PROGRESS` 6 passes against 5 and `RESULT_PASS` entry 336 against 168, with one map word differing: the flipped bin made a false candidate that confirmation rejected with a run of its own, and the report was then read from a confirmation entry; the detection, cell, delay, peak and floor are the same |
| `results.scrubber.corrected`, `results.scrubber.uncorrectable` | the result map's ECC count one off (known issue 15) |
| `side_b.controller.read_data` bit 9 | `ECC_SRAM_B` counted one correction with no flipped word decoded: the register holds a read word on its way to the decoder (known issue 15) |
| `replica_source.phase` bit 17 | not found in the simulation (known issue 3) |

The two flips that changed the report changed its bookkeeping (the limit flag, the pass count and the
entry the values were read from) and not the detection or the reported values. The protection chapter
now names both cases.

## Not covered

The single-copy registers (known issue 2) are left out. The datapath sample does not reach the lanes.
