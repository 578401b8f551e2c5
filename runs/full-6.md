# Full-length runs, run 6 (the RTL of run 24)

`make -j3 full-length` on the tree of commit 5946091, whose RTL is that of commit b839efe (run 24's
netlist) with two blank lines removed: the depth work, the SRAM subsystem's commands registered once
more, the registered FIFO flags and the reset copies of each side, none of which had run at full
length. Verilator 5.046, one process a run, beside coverage, the netlist smoke test and two release
place-and-route runs; 1 h 35 min for the three. All three passed.

| Figure | full_passes | full_worst | full_capture |
|---|---|---|---|
| capture | 3,000 words (short) | 3,000 words (short) | 4,194,304 words, last write 1.435002 s after the PPS edge, 2.9229 Mword/s |
| stored words differing from the model | 0 | 0 | 0 |
| search command to the first pass | 138.7 us | 138.7 us | 138.6 us |
| reads at the SRAM pins a pass | 4,194,304 each | 4,194,304 each | 4,194,304 |
| pass time | 97.8671 ms | 97.8671 ms | 97.8671 ms |
| replay rate at the correlator and at the pins | 300.000 Msps | 300.000 Msps | 300.000 Msps |
| last step to the next pass's first read | 2.6, 2.7 us | 2.6, 2.9 us (mean 2.7) | (one pass) |
| last step to the search done interrupt | 2.9 us | 2.9 us | 1.0 us |
| checks | 45 passed, 0 failed | 42 passed, 0 failed | 35 passed, 0 failed |
| wall time, simulation speed | 1,106 s, 0.267 ms/s | 1,144 s, 0.258 ms/s | 5,686 s, 0.270 ms/s |

```
full_capture: full: [1435.448 ms, 5303 s wall] capture: 4194304 words written, PPS edge at 446.053 us, first write 0.599 us after it, last write 1.435002 s after it (58720267 fe_clk cycles), 2.9229 Mword/s
full_capture: full: [1533.672 ms, 5686 s wall] pass 1: 4194304 reads at the pins, 7340032 correlator steps over 7340032 clocks (97.8671 ms), 300.000 Msps at the correlator, 300.000 Msps at the pins, result 0.0 us after the last step, 381.4 s wall
full_worst: full: [295.358 ms, 1144 s wall] overhead between passes: 2 measured, mean 2.7 us, largest 2.9 us
```

Against run 4 (`runs/full-4.md`, commit 3f8fbc5) the first capture write comes 17 ns later (0.599
against 0.582 us after the PPS edge, one fe_clk cycle, from the commands registered once more), and
the largest overhead between passes is 2.9 us against 2.8 us. Every other figure is equal.

The 35 s arithmetic holds with the larger overhead: 0.139 ms to the first pass, 353 runs of 97.8671 ms
and at most 2.9 us each, and 2.9 us to the interrupt give 34.55 s for 336 passes and all 17
confirmation runs.
