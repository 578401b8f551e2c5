# Release runs on the code-phase RTL, run 3 (the RTL of run 37)

`git clone` of commit dc8d466 into an empty folder, then the targets below in four build folders side
by side, beside the out-of-context runs of `runs/ooc-8.md` and a CI dry run of commit 8999455. The RTL
is that of run 37 (`runs/pnr-37.md`). `make release` was not run as one command: the datapath upset
sample (about 90 minutes on twelve jobs) and `make model` were left out, and `make pnr-release` is
run 37 itself, whose seed 3 the CI dry run repeated.

| Run | Result | Figures | Earlier record |
|---|---|---|---|
| `make model-test` | passes | 62 unit tests, self-check 751,532 checks, 0 failures (in the working tree of commit dc8d466 and in the CI dry run) | `runs/release-2.md`, 61 unit tests |
| `make detect` | passes | 190 of 200 detected, false-alarm bound 8.701e-04, largest code-phase error 0.907 sample, none over one | `runs/detect-7.md`, `runs/false-alarm-5.md` (the model is that of commit 472c2d7) |
| `make -j3 coverage` | passes | 2,690 of 2,777 RTL lines, 96.9 %, twenty-three scenarios passed | `runs/release-2.md`, 96.9 % of 2,776 |
| `make flow-test`, `make fourstate` | pass | every script check and its failing inputs; no unknown output | CI |
| `make netlist-sim` | passes | search_short, 31 checks, on the synthesized netlist | `runs/release-2.md` |
| `make watchdog-default` | passes | 11 checks, 1000 ms timeout at the real tick | `runs/release-2.md`, 11 checks |
| `make seu` with `--with-copies` | passes | 32 runs, 0 failed, 12,729 register bits, 61,080 RAM words | `runs/seu-13.md` |
| `make -j3 full-length` | passes | capture of 4,194,304 words, last write 1.435002 s after the PPS edge, 0 words differing; each pass 97.8671 ms, 300.000 Msps at the pins and the correlator, 2.6 to 2.9 us between passes | `runs/release-2.md`, the same pass figures |

```
full_passes: pass 1: 4194304 reads at the pins, 7340032 correlator steps over 7340032 clocks (97.8671 ms), 300.000 Msps at the correlator, 300.000 Msps at the pins
full_passes: overhead between passes: 2 measured, mean 2.6 us, largest 2.7 us
full_worst: overhead between passes: 2 measured, mean 2.7 us, largest 2.9 us
full_passes: full search: RESULT_DELAY 3208 (200.5000 samples) at the satellite's delay 200.25
full_capture: capture: 4194304 words written, PPS edge at 446.053 us, first write 0.599 us after it, last write 1.435002 s after it (58720267 fe_clk cycles), 2.9229 Mword/s
full_capture: tb: 35 passed, 0 failed
coverage: rtl/ lines 2690/2777 96.9 % (minimum 90 %)
netlist search_short: tb: 31 passed, 0 failed
```

The pass and capture figures repeat those of `runs/release-2.md`: the code-phase change moves no
replay, pass or capture timing. The full-length search reports the satellite 0.25 sample from its
synthesized delay, now in 1/16 sample. The simulation ran at 0.19 to 0.24 ms of simulated time a wall
second on the shared machine. Not run on this RTL: the datapath upset sample, `make seu` without
`--with-copies` (known to fail on the single copies), and the Murphi models, whose SRAM controller
did not change.
