# Release runs from a clean checkout, run 1

`git clone` of commit bac8b7b into an empty folder, then `make -k -j4 release BUILD=<empty folder>
SEU_JOBS=4 RELEASE_JOBS=4 PNR_THREADS=2`. The RTL is that of commit b839efe, so every run repeats a
record made earlier in separate build folders. The machine was shared with two other jobs for most
of the four hours. `-k` lets the target go on past the two runs that are known to fail.

| Run | Result | Figures | Earlier record |
|---|---|---|---|
| `make model-test` | passes | unit_tests 58 passed, selfcheck 751,532 checks, 0 failures | CI |
| `make model` | passes | sram_messages 411,033 states (6 s), sram_pipeline 1,630,972 states (154 s) | `doc/sram_protocol.rst` |
| `make detect` | passes | 190 of 200 detected (95.0 %), false-alarm bound 8.520e-04, largest code-phase error 1.097 samples, 2 of 192 more than one sample off | `runs/detect-6.md`, identical |
| `make coverage` | passes | 2,651 of 2,738 lines, 96.8 %, twenty-three scenarios passed | `runs/coverage-6.md`, identical |
| `make flow-test` | passes | every script check and its failing inputs | CI |
| `make fourstate` | passes | outputs checked from 11.0 to 500.0 us at 117,474 changes | CI |
| `make watchdog-default` | passes | 11 checks | |
| `make netlist-sim` | passes | search_short, 31 checks, on the synthesized netlist | `runs/netlist-6.md`, identical |
| `make seu` | fails, as known | 65 runs, 41 failed; 16,159 register bits planned, 12,666 agreed again within 256 clocks, 61,080 RAM words; the failed runs hold flips of the single copies (2,955 flips in the control block, 436 SRAM I/O registers, 6 front-end input cells) | `runs/seu-9.md` (its 12,666 bits with three copies, run with `--with-copies`) |
| `make full-length` | passes | capture of 4,194,304 words, last write 1.435002 s after the PPS edge, 0 words differing; pass 97.8671 ms, 300.000 Msps, 2.6 to 2.9 us between passes | `runs/full-6.md`, identical |
| `make pnr-release` | fails, as known | the four seeds of run 27 to the hundredth of a MHz and the same wire lengths; sram_clk 97.07 to 115.96 MHz | `runs/pnr-27.md`, identical |

```
| rel-build/pnr/seed3 | yes | 86.39 of 75.00 | 68.75 of 50.00 | 104.20 of 40.92 | 110.16 of 120.00 FAIL | met | pass | pass | FAIL |
| rel-build/pnr/seed1 | yes | 79.61 of 75.00 | 51.87 of 50.00 | 106.24 of 40.92 | 102.88 of 120.00 FAIL | met | pass | pass | FAIL |
| rel-build/pnr/seed2 | yes | 88.70 of 75.00 | 69.95 of 50.00 | 101.37 of 40.92 | 97.07 of 120.00 FAIL | met | pass | pass | FAIL |
| rel-build/pnr/seed4 | yes | 75.34 of 75.00 | 60.44 of 50.00 | 107.72 of 40.92 | 115.96 of 120.00 FAIL | met | pass | pass | FAIL |
seu: seed 1103706061, 65 runs, 41 failed, 16159 register flips, 12666 agreed again within 256 clocks, 61080 RAM words flipped
full_capture: ... last write 1.435002 s after it (58720267 fe_clk cycles), 2.9229 Mword/s
full_worst: ... overhead between passes: 2 measured, mean 2.7 us, largest 2.9 us
```

## Outcome

One command rebuilds every release result from the committed files, and each repeats its earlier
record. Placement and routing repeat run 27 exactly on all four seeds in a fresh build folder, which
shows the committed seed repeatable on every seed, not only on seed 3. The release fails as the
README states: sram_clk is missed on every seed, and the whole upset campaign fails on every run that
holds a flip of a single copy.

The full-length runs took 1,368 to 7,318 s of wall time (0.196 to 0.216 ms simulated a wall second),
the upset campaign 84 minutes, and placement and routing 25 minutes for the four seeds side by side.
The whole target took 2 h 44 min and ended with `make` exit status 2 from the two known failures.

Not in this run: the datapath sample (`make seu-datapath`, added later) and the stop configuration of
the pipeline model (added later), which have records of their own.
