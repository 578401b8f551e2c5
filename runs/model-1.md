# Murphi pipeline model with the stop command

The pipeline model left out the stop, which ends a capture early and comes before the domain
resets of a pass abort. The one case that needs it, a capture write that lands just as a scrub
read of its word samples the array, could therefore not be reached by any check. The model now
steps the stop as `sram_subsystem` and `sram_side` take it (commit f7e56f8), and `run.sh` runs it in
a configuration of its own, `sram_pipeline_stop`, with one stop and no reset but the sram_clk reset
of a stopped pass. The committed configuration keeps one sram_clk reset, one replay FIFO reset and
no stop, and its state count is unchanged.

`make model BUILD=/var/cache/acq/b-murphi`, two threads each, on a machine shared with other jobs:

| Model | Before (commit 2ea57e6) | After (commit f7e56f8) |
|---|---|---|
| sram_messages | 411,033 states, 5 s | 411,033 states, 5 s |
| sram_pipeline | 1,630,972 states, 149 s | 1,630,972 states, 156 s |
| sram_pipeline_stop | not run | 551,431 states, 38 s |

```
sram_messages: pass, 411033 states, 5 s
sram_pipeline: pass, 1630972 states, 156 s
sram_pipeline_stop: pass, 551431 states, 38 s
```

An earlier run of the same model, differing only in one comment, gave 147 s and 41 s. With all
three budgets at 1, run by hand, the pipeline model passed with 14,584,903 states and 38,654,369
rules fired in 1,475 s, every cover point reached, so it stays out of `make model`.

## What the stop configuration found

Three counterexamples came from the RTL as it stands, before the rules below were put into the
model and the specification (SRAM controller arbitration, sections Stop and Counterexamples).

1. A capture stopped in the cycle after its word for address a reached SRAM A's slot. The write
   was granted in s + 1 and the scrub read of a in s + 3, once the slot enable was clear. The read
   sampled a as the write landed, returned the old word with one flipped bit, and the corrected
   old word was written back over the capture word (`scrub write-back overwrites newer capture
   data`). The written-since flag takes only writes granted from the cycle before the read's
   grant on. The testbench's SRAM model, like the part with its write forwarding, returns the
   capture word here, so no top-level test shows the write-back. The outcome is accepted, because
   the stopped capture never sets capture-valid and both words are codewords. The model now
   allows exactly this write-back and still fails any write-back over a capture write granted
   after its read.
2. A capture command held by a replay engine still running after a replay FIFO reset, and a stop
   two cycles after it that acted in the cycle in which the held capture began. The begin takes
   precedence, and the capture ran on and completed after the sequencer had stopped it
   (`capture complete with no capture commanded`). The command link spaces commands by more than
   ten cycles and the sequencer sends a capture only while no search runs, so the model now
   sends the stop of a capture only after the capture has begun.
3. A capture command two cycles after a stop. The stopped capture's last grant, in s + 2, was
   counted by the new capture, which completed one word short (`array holds the complete
   capture`). The model now sends a capture command after a stop only once the stopped capture's
   last words have been granted and counted.

## Faults

Each fault was placed in a copy of the model of commit f7e56f8.

| Fault | Committed configuration | Stop configuration |
|---|---|---|
| written-since flag never set | scrub write-back overwrites newer capture data | scrub write-back overwrites newer capture data |
| write-back grant ignores the capture-write register | scrub write-back overwrites newer capture data | scrub write-back overwrites newer capture data |
| words taken without the first-word flag | array holds the complete capture | scrub read ahead of a capture write's landing without a stop |
| FIFO write mask never set | replay word with no pass running | replay word enters the FIFO after the stop |
| credit level one word higher | credit bound invariant | credit bound invariant |
| side requests in consecutive cycles | credit bound invariant | credit bound invariant |
| capture-write register set only while the capture runs | not run | scrub write-back overwrites newer capture data |
| stop does not halt the pass | not run | replay word enters the FIFO after the stop |
| cancel does not withhold the read grant of its cycle | passed before the stop was modelled | replay word enters the FIFO after the stop |
| capture complete without waiting for the write stages | passed before | passes, 550,639 states |
| pass end takes the side's report in the three cycles after a start | passed before | passes, 550,531 states |
| read-to-write gap of 2 cycles | passed before | passes, 554,509 states |

Every failing run stopped within 5 s (9,790 to 351,503 states). The two faults marked not run act
only on a stop, which the committed configuration has none of.

## Not covered

The message model has no stop. `make model` does not run a stop together with an sram_clk reset
or replay FIFO reset of its own, which only the run by hand above covers. The stop rows of the directed tests need a stop timed to
the cycle and are not written. The faults that passed before were not run again in the committed
configuration.

## Larger configurations

Run by hand, two threads each, while the release runs and two other jobs shared the machine. The
pipeline runs used commit 790fa78's model with the constants changed by `sed` in a copy; the message
model, unchanged since commit 8431fbd, used `resets_left` and `aborts_left` of 2 and `IN_FLIGHT` 4.

| Configuration | States | Rules fired | Time |
|---|---|---|---|
| pipeline, `RESETS` 2 and `ABORTS` 2 | 5,967,535 | 16,221,026 | 577 s |
| pipeline, `ADDRESSES` 4 | 2,809,874 | 7,630,202 | 352 s |
| messages, two resets, two aborts, 4 in flight | 2,209,941 | 8,940,684 | 31 s |

Each printed `No error found`. The same two pipeline configurations on commit 2ea57e6's model, before
the stop was added, gave the same state counts in 473 s and 322 s.
