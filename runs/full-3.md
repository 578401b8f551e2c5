# Full-length runs, run 3 (the RTL after runs 13 to 16)

`make -j3 -k full-length` on the tree of commit 8d88a22, whose RTL is that of commit 8431fbd: the FIFO
Gray copies by selection, the scrub engines' later write-back and walk, and the registers formed ahead
(result map port entry, SRAM scrub request, capture FIFO read enable, replay merge bookkeeping).
Verilator 5.046, one process a run, beside the netlist smoke test. All three passed, with every figure
equal to run 2 (`runs/full-2.md`, RTL of commit 845ac06).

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
| wall time, simulation speed | 947 s | 930 s, 0.318 ms/s | 4,302 s, 0.356 ms/s | |

```
full_capture: full: [1435.448 ms, 4000 s wall] capture: 4194304 words written, PPS edge at 446.053 us, first write 0.582 us after it, last write 1.435002 s after it (58720266 fe_clk cycles), 2.9229 Mword/s
full_capture: full: [1533.672 ms, 4302 s wall] pass 1: 4194304 reads at the pins, 7340032 correlator steps over 7340032 clocks (97.8671 ms), 300.000 Msps at the correlator, 300.000 Msps at the pins, result 0.0 us after the last step, 301.2 s wall
full_worst: full: [295.358 ms, 930 s wall] overhead between passes: 2 measured, mean 2.7 us, largest 2.8 us
```

The 35 s arithmetic of run 2 therefore holds for this RTL: 0.139 ms to the first pass, 353 runs of
97.8671 ms and at most 2.8 us each, and 2.9 us to the interrupt give 34.55 s for 336 passes and all 17
confirmation runs.
