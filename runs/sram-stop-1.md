# SRAM subsystem unit test, run 1: the stop and scrub rows of the directed tests

`make stop-test` on commit ef58597, whose SRAM subsystem is that of commit b839efe, repeated with
the same lines in the CI dry run of commit b2c2cef, whose controllers form the output enable a clock
ahead (`runs/pnr-32.md`). The bench (`tb/sram_stop/`) drives
`sram_subsystem`'s command inputs, the sram_clk reset source and the replay FIFOs' in-reset levels
in chosen cycles, which the top-level testbench cannot do through the command link. The eight rows
take about 0.1 s together after a 55 to 100 s build.

```
sram_stop sram_stop_scrub_landing: passed, 49 checks
sram_stop sram_stop_pass: passed, 27 checks
sram_stop sram_stop_held_capture: passed, 16 checks
sram_stop sram_capture_after_stop: passed, 21 checks
sram_stop sram_scrub_after_capture_end: passed, 23 checks
sram_stop sram_scrub_vs_capture_start: passed, 23 checks
sram_stop sram_scrub_read_cancel: passed, 39 checks
sram_stop sram_reset_held_write: passed, 53 checks
```

The four stop rows, the three scrub rows and both halves of `sram_reset_held_write` pass; no row
found the RTL breaking `doc/sram_protocol.rst`. `sram_stop_scrub_landing` shows both outcomes that
the Stop section accepts: with the SRAM model's forwarding of a landing write the scrub read returns
the capture word, and without it the corrected old word is written back over the capture word.
`sram_scrub_vs_capture_start` produces a dropped scrub write-back, which no top-level scenario can.

Each row was run against copies of `sram_subsystem` and its units with one fault each, built outside
the repository:

| Fault | Rows that fail |
|---|---|
| stop never registered | scrub_landing, stop_pass, held_capture |
| stop does not halt the pass | stop_pass |
| halt leaves the side's reads requested | stop_pass, held_capture, scrub_read_cancel |
| halt also masks the word that left in s | stop_pass |
| stop wins over a capture begin | held_capture |
| stop withholds the take of s - 1 | scrub_landing, capture_after_stop |
| counts of words written cleared a cycle early | capture_after_stop |
| capture complete at the last grant | every row |
| capture complete not held off by a begin | every row |
| capture complete kept through an sram_clk reset | reset_held_write |
| replay reads every third cycle | stop_pass, scrub_read_cancel |
| scrub read one cycle later after the slot enable | scrub_landing |
| scrub reads during a capture | scrub_landing, held_capture, scrub_after_capture_end, scrub_vs_capture_start |
| capture write to the scrub entry's word not seen | scrub_vs_capture_start |
| write-back after every scrub read | scrub_landing, scrub_after_capture_end, scrub_vs_capture_start, scrub_read_cancel |
| corrected bit one position off | scrub_landing, scrub_read_cancel, reset_held_write |
| cancel also clears the scrub reads | scrub_read_cancel |
| write stages reset with the domain | reset_held_write |

The capture-complete-through-reset fault first passed every row, because the check sampled capture
complete too late; the check was moved to the first cycle after the reset and then failed.

Not seen to fail on any fault: the empty FIFOs after the resets and the next pass's end in
`sram_stop_pass`, most checks that an event came in the cycle it was aimed at, and the clean word's
missing write-back in `sram_scrub_read_cancel`. No read is in flight at the reset of
`sram_reset_held_write`. Of the two command orders that the pipeline model found outside the timing
rules of Stop, `sram_stop_held_capture` runs the first (a stop in the cycle a held capture begins,
which the begin overrides, as specified). The second, a capture command within two cycles of a stop,
is not run, because the command link rules it out.
