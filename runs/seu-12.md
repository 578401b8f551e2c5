# Single-upset campaign, run 12 (the reset source copies of run 35)

`make seu BUILD=... SEU_JOBS=5 SEU_OPTIONS="--simulator ... --targets ... --netlist ... --with-copies
--seed 5058640"` on a clean clone of commit 3ed1a8f with the class pattern of commit f1f0a93, the RTL
placed in `runs/pnr-35.md`, on a machine shared with the other release runs and a CI dry run. Against
run 9 (`runs/seu-9.md`, commit b839efe) the RTL adds the three source copies of every domain reset and
of each board-only counter reset (`resets.source_copy`), the counter reset copy units beside the
counters, the result map's own reset copies and the capture and replay FIFOs' empty copies that take
the next in-reset level, besides the held candidate and the status link changes of runs 31 to 33.

| Figure | Run 9 (b839efe) | Run 12 (3ed1a8f) |
|---|---|---|
| protected register bits in the netlist | 16,159 | 16,238 |
| register bits flipped, every bit whose three copies are built | 12,666 | 12,729 |
| flips whose copies agreed again within 256 clocks | 12,666 | 12,729 |
| RAM words flipped | 61,080 | 61,080 |
| runs, failed | 56, 0 | 32, 0 |
| golden run | 152 s | 206 s |

```
seu: netlist has 16238 protected register bits
seu: 12729 register flips reported by the testbench of 12729 planned
seu: seed 5058640, 32 runs, 0 failed, 12729 register flips, 12729 agreed again within 256 clocks, 61080 RAM words flipped
```

Every run's report, bin, peak, floor, map and interrupts equalled the golden run's, with the ECC
counters matching the decodes of flipped words, and the Verilator assertions of the FIFO's empty flag
formed ahead held in every run. The protected bits left out are the single copies, as in run 9: the
control block, the SRAM address, control and I/O-cell registers and the front-end input cells (known
issues 2 to 4 of the README).

`make seu` without `--with-copies`, which `make release` runs, was started on the same build and
stopped after its first runs: as in `runs/release-1.md` every run that holds a flip of a single copy
fails (here first on `core.controller.read_group` bits that the simulation does not have, known issue
3). It was not run to its end on this RTL.

## Datapath sample

`make seu-datapath BUILD=... SEU_JOBS=5 SEU_SEED=1788253685` in the same build folder, the seed of
runs 10 and 11. The datapath netlist has the same 1,541,367 bits as run 11, so the same 200 bits were
drawn at the same times, and each group's outcome equals run 11's:

```
seu: datapath group    flipped   no change    map only bookkeeping      report  irq or ecc  no results      failed
seu: datapath lanes             50          17          21          12           0           0           0           0
seu: datapath accumulators      40          19           5          16           0           0           0           0
seu: datapath transforms        40          24           7           9           0           0           0           0
seu: datapath ncos              30          13          11           4           0           2           0           0
seu: datapath other             40          35           3           1           1           0           0           0
seu: seed 1788253685, 200 datapath flips, 0 not made or not finished
```

The one report change is the listed capture-sample case (`core.capture.packed_samples` bit 12, the
floor of five passes), as in run 11.
