# Release runs from a clean checkout, run 2 (the RTL of run 35)

`git clone` of commit 3ed1a8f into an empty folder, then `make -k -j4 release BUILD=<empty folder>
SEU_JOBS=6 RELEASE_JOBS=4 PNR_THREADS=2`, on a machine shared for the first 40 minutes with a CI dry
run. The RTL is that of run 35 (`runs/pnr-35.md`).

`make seu-classes` stopped both upset targets: the status links' new counter reset copies matched two
class patterns. Commit f1f0a93 narrowed the links' pattern (the netlist is unchanged), the clone was
brought to it, and the campaign with `--with-copies` and the datapath sample ran from it in the same
build folder (`runs/seu-12.md`). `make seu` without `--with-copies` was not run to its end (below).
The netlist smoke test was also run in a second build folder of the same clone, to finish sooner;
both runs of it pass.

| Run | Result | Figures | Earlier record |
|---|---|---|---|
| `make model-test` | passes | unit_tests 61 passed, selfcheck 751,532 checks, 0 failures | CI |
| `make model` | passes | sram_pipeline 1,630,972 states (165 s), sram_pipeline_stop 551,431 states (38 s), and the message model | `runs/model-1.md` |
| `make detect` | passes | 190 of 200 detected (95.0 %, Clopper-Pearson 91.0 to 97.6 %), false-alarm bound 8.520e-04, largest code-phase error 1.097 samples, 2 of 192 more than one sample off | `runs/detect-6.md`, identical (the model is unchanged) |
| `make coverage` | passes | 2,689 of 2,776 RTL lines, 96.9 %, twenty-three scenarios passed | `runs/coverage-6.md` (96.8 % of 2,738 on commit 5946091) |
| `make flow-test` | passes | every script check and its failing inputs, with the drawer's assignment cases | CI |
| `make fourstate` | passes | no unknown output | CI |
| `make watchdog-default` | passes | 11 checks | |
| `make netlist-sim` | passes | search_short, 31 checks, on the synthesized netlist | `runs/netlist-6.md` (commit b839efe) |
| `make seu` with `--with-copies` | passes | 32 runs, 0 failed, 12,729 register bits agreeing again within 256 clocks, 61,080 RAM words | `runs/seu-12.md` |
| `make seu-datapath` | reported, not judged | 200 bits with the seed of runs 10 and 11 (1788253685), the same bits drawn: 108 no change, 47 map only, 42 bookkeeping, 2 IRQ or ECC (NCO), 1 report change, the listed capture-sample case (`core.capture.packed_samples`) | `runs/seu-11.md` |
| `make full-length` | passes | capture of 4,194,304 words, last write 1.435002 s after the PPS edge, 0 words differing; each pass 97.8671 ms, 300.000 Msps at the pins and the correlator, 2.6 to 2.9 us between passes | `runs/full-6.md`, the same figures |
| `make pnr-release` | passes | the four seeds of run 35 with the same wire lengths and clocks to the hundredth of a MHz; the committed placement and 3 of 3 others pass | `runs/pnr-35.md`, identical |

```
| seed3 | yes | 88.42 of 75.00 | 69.65 of 50.00 | 110.55 of 40.92 | 125.09 of 120.00 | met | pass | pass | pass |
| seed1 | yes | 77.26 of 75.00 | 74.21 of 50.00 | 117.18 of 40.92 | 127.71 of 120.00 | met | pass | pass | pass |
| seed2 | yes | 83.93 of 75.00 | 67.27 of 50.00 | 101.63 of 40.92 | 121.57 of 120.00 | met | pass | pass | pass |
| seed4 | yes | 77.10 of 75.00 | 68.62 of 50.00 | 114.23 of 40.92 | 121.08 of 120.00 | met | pass | pass | pass |
The committed placement passes, 3 of 3 other placements pass.
coverage: rtl/ lines 2689/2776 96.9 % (minimum 90 %)
full_capture: capture: 4194304 words written, PPS edge at 446.053 us, first write 0.599 us after it, last write 1.435002 s after it (58720267 fe_clk cycles), 2.9229 Mword/s
full_passes: overhead between passes: 2 measured, mean 2.6 us, largest 2.7 us
full_worst: overhead between passes: 2 measured, mean 2.7 us, largest 2.9 us
```

## Outcome

Placement and routing repeat run 35 exactly on all four seeds in a fresh build folder, and every
clock is met on each. The pass time, replay rate and pass overhead at full length equal those of
`runs/full-6.md`, so the 35 s arithmetic of the README stands on this RTL. The full capture took
6,415 s of wall time and its pass 402 s more (0.225 ms simulated a wall second over the whole run).

`make seu` without `--with-copies` was started on this build and stopped after its first runs, which
failed as in `runs/release-1.md` on the single copies (first on `core.controller.read_group` bits that
the simulation does not have, known issue 3 of the README); the release target therefore still fails
on it.
