# Single-upset campaign, run 4 (the whole campaign with the fixes of run 3)

Both campaigns ran on the tree of commit 0b3633e, whose RTL is that of commit 845ac06, with
`make seu` and seven runs side by side (`SEU_JOBS=7`), on one machine shared with two place and
route seeds and the full-length runs. The plan comes from the synthesized netlist built with the
testbench's parameters: 10,093 protected register bits, matching the netlist's count, and 61,080
RAM words.

## Every protected bit (seed 511582314)

`make seu` as committed flips every protected register bit, the single copies included. All 26
register runs failed, each with 388 or 389 flips of which 154 to 185 agreed again within the
bound. Every failed run holds flips of registers that are built as one copy: the control block
(2,955 flips), the command, status, report and map links (1,523), the single-copy registers of
the SRAM subsystem and corr_clk back end classed triplicated (956), the `pll_lock_sync` chain and
the front-end input cells. This is known issue 2, and the run shows no other cause only because
every run held such flips, so the second campaign below leaves them out.

## Registers whose three copies are built (seed 141951932)

`make seu SEU_JOBS=7 SEU_OPTIONS="--simulator ... --targets ... --netlist ... --with-copies"`,
15 minutes from the golden run to the last datapath run.

| Figure | Value |
|---|---|
| runs | 36 (12 register and RAM runs, 24 datapath runs) |
| register bits flipped | 4,554 of 10,093, every bit whose three copies are built |
| register flips whose copies agreed again within 256 clocks | 4,554 |
| RAM words flipped (SRAM capture words, FIFO words with SECDED, code RAM, result map) | 61,080 |
| register and RAM runs failed | 0 |
| golden run | 35 checks, 120 s |

```
seu: seed 141951932, 36 runs, 0 failed, 4554 register flips, 4554 agreed again within 256 clocks, 61080 RAM words flipped
```

Each register run held about 380 flips: 3,383 at random times, 597 next to loads, 550 next to
handshake edges, 12 next to PPS edges and 12 next to reset releases. Each run's report, bin, peak, floor, map and interrupts equalled the
golden run with the ECC counters matching the decodes of flipped words. This is the first whole
campaign on record with the two fixes of run 3 (the range check of ECC counts, and FIFO words
flipped in runs of their own); none of its runs failed.

## Datapath sample

| Flipped bit | Outcome |
|---|---|
| 20 bits (merge, scrubbers' timers and states, replica source, SRAM read data, lanes' bank RAM output, back end state) | no change |
| `replica_source.state` bit 0 | 5 map entries changed, not the report; the pass is confined and confirmation reruns a detection |
| `code_scrubber.uncorrectable`, `results.scrubber.uncorrectable` | the uncorrectable half of `ECC_CODE_RAM` or `ECC_RESULT_MAP` counted one, known issue 15 |
| `replica_source.phase` bit 255 | not found in the simulation, the netlist name has no counterpart in the simulator's hierarchy (known issue 3) |

## Not covered

The single-copy registers (known issue 2) are left out of the second campaign, so every single
upset in protected state is still not masked. The campaign has not been run on the RTL after
commit 0b3633e.
