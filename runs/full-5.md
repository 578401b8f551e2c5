# Full-length runs, run 5 (staged command copies and folded links)

`make -j3 full-length` on the tree of commit 1456012: against run 4 (commit 3f8fbc5) the command
ports' staged copies (commit 67eb0f6), the corr_back pass state copies (commit 13f3726) and the links,
synchronizers and reset copies folded into `voted_register` and `sync_bit` (commits 1c1f588 to
8867956). The folds were taken out again after `runs/pnr-22.md`, so the landing RTL (that of commit
67eb0f6) differs from this run's by those modules, each proved equal to its folded version with
Yosys's equivalence checks; the landing RTL itself was not run at full length. Verilator 5.046, one process a run, beside place and route
runs and the netlist smoke test; 1 h 16 min for the three. All three passed, with every figure equal
to run 4 (`runs/full-4.md`).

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
| wall time, simulation speed | 950 s, 0.311 ms/s | 968 s, 0.305 ms/s | 4,443 s, 0.345 ms/s |

```
full_capture: full: [1435.448 ms, 4134 s wall] capture: 4194304 words written, PPS edge at 446.053 us, first write 0.582 us after it, last write 1.435002 s after it (58720266 fe_clk cycles), 2.9229 Mword/s
tb: pass full capture: stored words differing from the model (0x0, expected 0x0)
full_worst: full: [295.358 ms, 968 s wall] overhead between passes: 2 measured, mean 2.7 us, largest 2.8 us
```

The 35 s arithmetic of run 2 holds for this RTL too: 0.139 ms to the first pass, 353 runs of 97.8671
ms and at most 2.8 us each, and 2.9 us to the interrupt give 34.55 s for 336 passes and all 17
confirmation runs.
