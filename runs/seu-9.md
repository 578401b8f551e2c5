# Single-upset campaign, run 9 (the shallower SRAM, result map and front-end logic)

`make seu SEU_JOBS=5 SEU_OPTIONS="--simulator ... --targets ... --netlist ... --with-copies"` on the tree
of commit b839efe, seed 1416599811, about 50 minutes on a machine shared with the release place and
route of run 24 and the scenarios. Against run 8 the RTL adds the registers of `runs/ooc-5.md` and
`runs/ooc-6.md`: the scrub engines' request, match, tick and walk controls, the result map's check
stage, the SRAM subsystem's registered commands, one-hot fetch counter and word counts, the FIFO's
registered comparisons, and the new reset copies. The plan comes from the netlist built with the
testbench's parameters: 16,159 protected register bits, matching the netlist's count, and 61,080 RAM
words.

| Figure | Run 8 (dddcc51) | Run 9 (b839efe) |
|---|---|---|
| protected register bits in the netlist | 14,116 | 16,159 |
| register bits flipped, every bit whose three copies are built | 10,623 | 12,666 |
| flips whose copies agreed again within 256 clocks | 10,623 | 12,666 |
| RAM words flipped | 61,080 | 61,080 |
| register and RAM runs, failed | 27, 0 | 56, 0 |
| golden run | 136 s | 152 s |

```
seu: 12666 register flips reported by the testbench of 12666 planned
seu: seed 1416599811, 56 runs, 0 failed, 12666 register flips, 12666 agreed again within 256 clocks, 61080 RAM words flipped
```

Every run's report, bin, peak, floor, map and interrupts equalled the golden run, with the ECC
counters matching the decodes of flipped words. The protected bits left out are single copies, as in
run 8: the control block, the SRAM address, control and I/O-cell registers and the front-end input
cells.

## Datapath sample

24 datapath bits were flipped; 22 changed nothing. Two runs failed, both in known ways:

| Flipped bit | Outcome |
|---|---|
| `code_scrubber.state` bit 2 | `ECC_CODE_RAM` uncorrectable count one off (known issue 15) |
| `replica_source.phase` bit 191 | not found in the simulation (known issue 3) |
