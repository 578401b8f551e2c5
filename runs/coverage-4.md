# Line coverage, run 4

Command: `make -j4 -k coverage BUILD=...` on the tree of commit 8431fbd: the twenty-three testbench
scenarios built with Verilator `--coverage-line`, one run each with `+verilator+seed+1`, merged by
`scripts/coverage_report.py`. All 23 scenarios passed. 14 min 28 s wall clock, beside the CI dry run.

```
coverage: rtl/ lines 2718/2803 97.0 % (minimum 90 %)
```

| File | Lines hit | Coverage |
|---|---|---|
| rtl/control/link_sender.sv | 25 of 30 | 83.3 % |
| rtl/back/corr_back.sv | 113 of 129 | 87.6 % |
| rtl/back/twiddle_rom.sv | 237 of 258 | 91.9 % |
| rtl/corr/pass_timer.sv | 37 of 40 | 92.5 % |
| rtl/corr/corr_front.sv | 81 of 87 | 93.1 % |
| rtl/back/peak_search.sv | 67 of 71 | 94.4 % |
| rtl/control/control.sv | 786 of 814 | 96.6 % |
| rtl/common/ram_scrubber.sv | 54 of 55 | 98.2 % |
| rtl/io/capture_unit.sv | 74 of 75 | 98.7 % |

Every other file is at 100 %. Against run 3 (commit 6b947ab, 96.9 %) the files with lines missed are
the same, and ram_scrubber.sv is new among them: its missed line is the read latency count-down
(`wait_count <= wait_count - 1'b1`), which only a READ_LATENCY above one reaches, and both of the
design's scrub engines read with a latency of one (found with `verilator_coverage --annotate`). Line
coverage cannot show whether the result map's write-back ever waited in the scenarios; the scrub
engine's unit test (`make scrubber-test`) makes it wait thousands of times a run. The unit tests' own
coverage is not merged into this figure.
