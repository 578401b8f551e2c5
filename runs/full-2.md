# Full-length runs, run 2 (the later RTL, with the monitor of commit d36f94e)

`make -j3 -k full-length` on the tree of commit 0b3633e, whose RTL is that of commit 845ac06: the SRAM
scrub, the triplicated FIFO pointers with Gray flags, the reset copies beside each unit and the corr_clk
changes of the sessions since run 1. The monitor starts a pass at the first read of address 0 on either
SRAM and counts no scrub read as a replay read. Verilator 5.046, one process a run, the three side by
side on a machine shared with the upset campaign and two place and route seeds. All three ran to their
end and passed.

| Figure | full_passes | full_worst | full_capture | Specification |
|---|---|---|---|---|
| capture | 3,000 words (short) | 3,000 words (short) | 4,194,304 words, last write 1.435002 s after the PPS edge, 2.9229 Mword/s | 1.435 s |
| stored words differing from the model | | | 0 | |
| search command to the first pass | 138.7 us | 138.7 us | 138.6 us | |
| reads at the SRAM pins a pass | 4,194,304 each | 4,194,304 each | 4,194,304 | 4,194,304 |
| steps a pass, clocks from first to last | 7,340,032 | 7,340,032 | 7,340,032 | 7,340,032 |
| pass time | 97.8671 ms | 97.8671 ms | 97.8671 ms | 97.87 ms |
| replay rate at the correlator and at the pins | 300.000 Msps | 300.000 Msps | 300.000 Msps | 300 Msps |
| last step to the next pass's first read | 2.6, 2.6 us | 2.6, 2.8 us | (one pass) | at most 1 ms |
| last step to the search done interrupt | 2.9 us | 2.9 us | 1.0 us | |
| checks | 45 passed, 0 failed | 42 passed, 0 failed | 35 passed, 0 failed | |
| wall time, simulation speed | 944 s, 0.313 ms/s | 947 s, 0.312 ms/s | 4,476 s, 0.343 ms/s | |

```
full_passes: full: [99.616 ms, 317 s wall] pass 1: 4194304 reads at the pins, 7340032 correlator steps over 7340032 clocks (97.8671 ms), 300.000 Msps at the correlator, 300.000 Msps at the pins, result 0.0 us after the last step, 310.1 s wall
full_worst: full: [295.358 ms, 947 s wall] overhead between passes: 2 measured, mean 2.7 us, largest 2.8 us
full_capture: full: [1435.448 ms, 4145 s wall] capture: 4194304 words written, PPS edge at 446.053 us, first write 0.582 us after it, last write 1.435002 s after it (58720266 fe_clk cycles), 2.9229 Mword/s
```

Every pass read 4,194,304 words at the pins: the count of 4,194,303 seen for the third pass in run 1
came from the monitor's pass start, which was changed after run 1 and now has its full-length run.
`full_worst` places block 0 at samples 204,352 and 204,596, the latest the pass parameters allow, and its
overhead between passes (2.6 and 2.8 us) is the same as with block 0 at the start. `full_capture` is the
first full capture whose search pass ran to its end (run 1 stopped it), and it also shows the SRAM scrub
running through a whole capture and pass without a difference from the model.

## The 35 s from these figures

With 0.139 ms to the first pass, 353 runs (336 passes and all 17 confirmation runs) of 97.8671 ms and at
most 2.8 us each, and 2.9 us to the interrupt, a search takes 34.55 s. With one confirmation run it takes
32.98 s, and with the 1.435 s capture counted as well, 34.42 s.

## Not covered

The runs are of the RTL of commit 845ac06, and no full-length run of the later commits is on record.
Those commits move the on-chip scrub write-back a clock later and the SRAM scrub walk a cycle later, and
form the result map's port entry, the replay merge's bookkeeping, the SRAM scrub request and the capture
FIFO's read enable ahead in registers, each of these with a simulation assertion that the register equals
the logic it replaces. None of them changes a pass's length or the replay rate by design.
