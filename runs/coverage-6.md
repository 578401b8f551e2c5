# Line coverage, run 6

Command: `make -j4 coverage BUILD=...` on the tree of commit 5946091, whose RTL is that of commit
b839efe with two blank lines removed: the twenty-three testbench scenarios built with Verilator
`--coverage-line`, one run each with `+verilator+seed+1`, merged by `scripts/coverage_report.py`.
All 23 scenarios passed. About 13 minutes wall clock, beside the full-length runs and the netlist
smoke test.

```
coverage: rtl/ lines 2651/2738 96.8 % (minimum 90 %)
```

| File | Lines hit | Coverage |
|---|---|---|
| rtl/control/link_sender.sv | 25 of 30 | 83.3 % |
| rtl/back/corr_back.sv | 116 of 130 | 89.2 % |
| rtl/back/twiddle_rom.sv | 233 of 258 | 90.3 % |
| rtl/corr/corr_front.sv | 74 of 80 | 92.5 % |
| rtl/corr/pass_timer.sv | 49 of 52 | 94.2 % |
| rtl/back/peak_search.sv | 67 of 71 | 94.4 % |
| rtl/control/control.sv | 786 of 814 | 96.6 % |
| rtl/common/ram_scrubber.sv | 55 of 56 | 98.2 % |
| rtl/io/capture_unit.sv | 74 of 75 | 98.7 % |

Every other file is at 100 %. The files with lines missed are those of run 4 (commit 8431fbd, 97.0 %).
`verilator_coverage --annotate` shows that corr_back.sv misses the front-error branches of its drain and
scan states, the pass result of a front error, and the four cases of a bin offset function; no
scenario reaches a front-end error in those states. The other files were not annotated in
this run. The record of run 5 (commit 2eae5ef, 96.7 %) was removed by the revert in commit 900a3cd and is kept only in the history (commit 9568887).
