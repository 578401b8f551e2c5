# Single-upset campaign, run 14 (the RTL of run 39)

`make seu BUILD=... SEU_JOBS=6 SEU_OPTIONS="--simulator ... --targets ... --netlist ... --with-copies"`
on a working tree of commit 557225a, the RTL placed in `runs/pnr-39.md`, on a machine shared with
the full-length runs, coverage, the netlist smoke test and a CI dry run. Against run 13 (commit
dc8d466) the SRAM subsystem has the registers of the reset tag (the last command's tag, the reset
age and the reset echo, each voted), its word counts have no reset and no reset copy unit, the SRAM
status link sends through the domain reset, and the front-end input registers take the falling edge.

| Figure | Run 13 (dc8d466) | Run 14 (557225a) |
|---|---|---|
| protected register bits in the netlist | 16,238 | 16,280 |
| register bits flipped, every bit whose three copies are built | 12,729 | 12,768 |
| flips whose copies agreed again within 256 clocks | 12,729 | 12,768 |
| RAM words flipped | 61,080 | 61,080 |
| runs, failed | 32, 0 | 32, 0 |
| golden run | 212 s | 190 s |

```
seu: netlist has 16280 protected register bits
seu: 12768 register flips reported by the testbench of 12768 planned
seu: seed 1556787392, 32 runs, 0 failed, 12768 register flips, 12768 agreed again within 256 clocks, 61080 RAM words flipped
```

Every run's report, map and interrupts equalled the golden run's. The campaign's shortened capture
and search contain no capture ended by an sram_clk reset (`tb/seu/seu_scenario.svh`), so the flips of
the reset tag registers were checked for agreement and an unchanged result, not in the reset that
they serve; that use rests on `sram_reset_count`. The single
copies (the control block, the SRAM address, control and I/O-cell registers and the front-end input
cells) were left out, as in run 13, and `make seu` without `--with-copies` was not run. The datapath
sample (`make seu-datapath`) was not run on this RTL; its last figures are those of run 12 on
commit 3ed1a8f.
