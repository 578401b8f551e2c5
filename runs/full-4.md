# Full-length runs, run 4 (the links and unit registers in three copies)

`make -j3 full-length` on the tree of commit 3f8fbc5: against run 3 (RTL of commit 8431fbd) the FIFO's
delayed clear, the second stage of reset copies, the copies of the SRAM subsystem's, result map's and
pass entry's registers and of the eight control links. Verilator 5.046, one process a run, beside a
release place and route and two CI dry runs; 1 h 25 min for the three. The command ports' staged
copies (commit 67eb0f6) came after this run and were not run at full length. All three passed, with
every figure equal to run 3 (`runs/full-3.md`).

| Figure | full_passes | full_worst | full_capture |
|---|---|---|---|
| capture | 3,000 words (short) | 3,000 words (short) | 4,194,304 words, last write 1.435002 s after the PPS edge, 2.9229 Mword/s |
| stored words differing from the model | 0 | 0 | 0 |
| search command to the first pass | 138.7 us | 138.7 us | 138.6 us |
| reads at the SRAM pins a pass | 4,194,304 each | 4,194,304 each | 4,194,304 |
| pass time | 97.8671 ms | 97.8671 ms | 97.8671 ms |
| replay rate at the correlator and at the pins | 300.000 Msps | 300.000 Msps | 300.000 Msps |
| last step to the next pass's first read | 2.6, 2.6 us | 2.6, 2.8 us | (one pass) |
| last step to the search done interrupt | 2.9 us | 2.9 us | 1.0 us |
| checks | 45 passed, 0 failed | 42 passed, 0 failed | 35 passed, 0 failed |
| wall time, simulation speed | 1,038 s, 0.285 ms/s | 997 s, 0.296 ms/s | 4,946 s |

```
full_capture: full: [1435.448 ms, 4649 s wall] capture: 4194304 words written, PPS edge at 446.053 us, first write 0.582 us after it, last write 1.435002 s after it (58720266 fe_clk cycles), 2.9229 Mword/s
full_capture: full: [1533.672 ms, 4946 s wall] pass 1: 4194304 reads at the pins, 7340032 correlator steps over 7340032 clocks (97.8671 ms), 300.000 Msps at the correlator, 300.000 Msps at the pins, result 0.0 us after the last step, 295.9 s wall
full_worst: full: [295.358 ms, 997 s wall] overhead between passes: 2 measured, mean 2.7 us, largest 2.8 us
```

The 35 s arithmetic of run 2 holds for this RTL too: 0.139 ms to the first pass, 353 runs of 97.8671
ms and at most 2.8 us each, and 2.9 us to the interrupt give 34.55 s for 336 passes and all 17
confirmation runs.
