# Line coverage, run 5

Command: `make -j4 coverage BUILD=...` on the tree of commit 2eae5ef: the twenty-three testbench
scenarios built with Verilator `--coverage-line`, one run each, merged by `scripts/coverage_report.py`.
All 23 scenarios passed. 15 min 12 s wall clock, beside a CI dry run and the netlist simulation.

```
coverage: rtl/ lines 2580/2667 96.7 % (minimum 90 %)
```

| File | Lines hit | Coverage |
|---|---|---|
| rtl/control/link_sender.sv | 25 of 30 | 83.3 % |
| rtl/back/corr_back.sv | 116 of 130 | 89.2 % |
| rtl/back/twiddle_rom.sv | 233 of 258 | 90.3 % |
| rtl/corr/corr_front.sv | 74 of 80 | 92.5 % |
| rtl/corr/pass_timer.sv | 37 of 40 | 92.5 % |
| rtl/back/peak_search.sv | 67 of 71 | 94.4 % |
| rtl/control/control.sv | 786 of 814 | 96.6 % |
| rtl/common/ram_scrubber.sv | 54 of 55 | 98.2 % |
| rtl/io/capture_unit.sv | 74 of 75 | 98.7 % |

Every other file is at 100 %. The total lines fell from 2,803 (run 4, commit 8431fbd, 97.0 %) to 2,667,
because many registers moved from `always_ff` blocks into `voted_register` instances. corr_back.sv
rose from 87.6 % to 89.2 % and twiddle_rom.sv fell from 91.9 % to 90.3 %; which of their lines were
missed was not read out (`verilator_coverage --annotate` was not run here).
