# Release runs, run 4 (the RTL of run 39)

The targets below on the working tree of commit 557225a, the RTL placed in `runs/pnr-39.md`, in two
build folders side by side, beside the upset campaign of `runs/seu-14.md` and a CI dry run of
commit 4873039 (the same RTL). `make release` was not run as one command: the datapath upset sample
(about 90 minutes on twelve jobs) and `make model` were left out, `make detect` was not rerun
because the model did not change since `runs/detect-7.md`, and `make pnr-release` is run 39 itself,
whose committed seed 1 the CI dry run repeated.

| Run | Result | Figures | Earlier record |
|---|---|---|---|
| `make -j3 coverage` | passes | 2,706 of 2,794 RTL lines, 96.9 %, twenty-five scenarios passed | `runs/release-3.md`, 96.9 % of 2,777 |
| `make netlist-sim` | passes | search_short, 31 checks, on the synthesized netlist of run 39 | `runs/release-3.md` |
| `make watchdog-default` | passes | 11 checks, 1000 ms timeout at the real tick | `runs/release-3.md`, 11 checks |
| `make seu` with `--with-copies` | passes | 32 runs, 0 failed, 12,768 register bits, 61,080 RAM words | `runs/seu-14.md` |
| `make -j3 full-length` | passes | capture of 4,194,304 words, last write 1.435002 s after the PPS edge, 0 words differing; each pass 97.8671 ms, 300.000 Msps at the pins and the correlator, 2.6 to 2.9 us between passes | `runs/release-3.md`, the same figures |
| `make model-test`, `make flow-test`, `make fourstate` | pass | in the CI dry run of commit 4873039 | CI |

```
full_passes: pass 1: 4194304 reads at the pins, 7340032 correlator steps over 7340032 clocks (97.8671 ms), 300.000 Msps at the correlator, 300.000 Msps at the pins
full_passes: overhead between passes: 2 measured, mean 2.6 us, largest 2.7 us
full_worst: overhead between passes: 2 measured, mean 2.7 us, largest 2.9 us
full_capture: capture: 4194304 words written, PPS edge at 446.053 us, first write 0.599 us after it, last write 1.435002 s after it (58720267 fe_clk cycles), 2.9229 Mword/s
full_capture: tb: 35 passed, 0 failed
coverage: rtl/ lines 2706/2794 96.9 % (minimum 90 %)
netlist search_short: tb: 31 passed, 0 failed
watchdog_default: tb: 11 passed, 0 failed
```

The capture and pass figures repeat those of `runs/release-3.md`. The falling-edge input registers
and the testbench's new front-end timing keep the PPS sample and the first write 0.599 us after the
PPS edge, and the word count and reset changes touch no path of a capture or pass that runs to its
end. The full-length capture ran at 0.25 to 0.28 ms of simulated time a wall second on the shared
machine. Not run on this RTL: the datapath upset sample, `make seu` without `--with-copies` (known to
fail on the single copies), the Murphi models, whose SRAM controller did not change, and the
out-of-context runs.
