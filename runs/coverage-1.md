# Line coverage, run 1

Command: `make -j4 coverage` at commit d221ab8: the ten testbench scenarios built with Verilator
`--coverage-line`, one run each with `+verilator+seed+1`, merged by `scripts/coverage_report.py`.
8 min 19 s wall clock.

```
coverage: rtl/ lines 2305/2480 92.9 % (minimum 90 %)
```

| File | Lines hit | Coverage |
|---|---|---|
| rtl/control/link_sender.sv | 25 of 30 | 83.3 % |
| rtl/control/control.sv | 642 of 756 | 84.9 % |
| rtl/corr/corr_front.sv | 52 of 60 | 86.7 % |
| rtl/back/corr_back.sv | 113 of 129 | 87.6 % |
| rtl/back/block_transform.sv | 115 of 115 | 100 % |
| all of rtl/ | 2,305 of 2,480 | 92.9 % |

The release threshold of 90 % is met. The lines the control block misses (read from
`verilator_coverage --annotate`) are the confirmation branches (third runs, upset candidates, the
17-run limit), which no scenario reaches because a clean rerun always repeats its pass, the host
abort during a capture or a pass, and the capture and pass time-outs. A top-level test with
disagreeing reruns and an abort test are not yet written.
