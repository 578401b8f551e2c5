# Line coverage, run 2

Command: `make -j4 coverage` at commit 3953690 (the RTL of commit a35fa89): the fifteen testbench
scenarios built with Verilator `--coverage-line`, one run each with `+verilator+seed+1`, merged by
`scripts/coverage_report.py`. 9 min 24 s wall clock.

```
coverage: rtl/ lines 2524/2651 95.2 % (minimum 90 %)
```

| File | Lines hit | Coverage |
|---|---|---|
| rtl/control/link_sender.sv | 25 of 30 | 83.3 % |
| rtl/back/corr_back.sv | 113 of 129 | 87.6 % |
| rtl/corr/corr_front.sv | 57 of 63 | 90.5 % |
| rtl/control/control.sv | 746 of 814 | 91.6 % |
| rtl/io/sram_side.sv | 59 of 59 | 100 % |
| all of rtl/ | 2,524 of 2,651 | 95.2 % |

Against run 1 (92.9 %), the control block rose from 84.9 to 91.6 % with the five new scenarios.
The annotated lines were not read for this run, so which of the lines listed in run 1 are now
reached has not been checked.
