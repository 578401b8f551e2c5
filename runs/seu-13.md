# Single-upset campaign, run 13 (the code-phase RTL of run 37)

`make seu BUILD=... SEU_JOBS=6 SEU_OPTIONS="--simulator ... --targets ... --netlist ... --with-copies"`
on a clean clone of commit dc8d466, the RTL placed in `runs/pnr-37.md`, on a machine shared with the
full-length runs, the netlist smoke test, coverage and out-of-context runs. Against run 12
(`runs/seu-12.md`, commit 3ed1a8f) the RTL reports the code phase in 1/16 sample, starts the replica a
quarter chip late and registers each SRAM side's zero syndrome (a datapath register), so the protected
bits are the same.

| Figure | Run 12 (3ed1a8f) | Run 13 (dc8d466) |
|---|---|---|
| protected register bits in the netlist | 16,238 | 16,238 |
| register bits flipped, every bit whose three copies are built | 12,729 | 12,729 |
| flips whose copies agreed again within 256 clocks | 12,729 | 12,729 |
| RAM words flipped | 61,080 | 61,080 |
| runs, failed | 32, 0 | 32, 0 |
| golden run | 206 s | 212 s |

```
seu: netlist has 16238 protected register bits
seu: 12729 register flips reported by the testbench of 12729 planned
seu: seed 176251960, 32 runs, 0 failed, 12729 register flips, 12729 agreed again within 256 clocks, 61080 RAM words flipped
```

Every run's report, map and interrupts equalled the golden run's. The single copies (the control
block, the SRAM address, control and I/O-cell registers and the front-end input cells) were left
out, as in run 12, and `make seu` without `--with-copies` was not run. The datapath sample (`make
seu-datapath`) was not run on this RTL: it takes about 90 minutes on twelve jobs, and the machine was
busy with the runs above. Its last figures are those of run 12 on commit 3ed1a8f.
