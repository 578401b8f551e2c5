# Single-upset campaign, run 8 (links and unit registers in three copies)

`make seu SEU_JOBS=5 SEU_OPTIONS="--simulator ... --targets ... --netlist ... --with-copies"` on the tree
of commit dddcc51, seed 2085247802, 28 min 35 s on a machine shared with a release place and route and
the netlist simulation. Against run 5 the RTL adds the FIFO's delayed clear, the second stage of reset
copies, the three copies of the SRAM subsystem's, result map's, pass entry's, code RAM counters' and
lock synchronizer's registers (`runs/seu-6.md`) and of the eight control links (`runs/seu-7.md`). The
plan comes from the netlist built with the testbench's parameters: 14,116 protected register bits,
matching the netlist's count, and 61,080 RAM words.

| Figure | Run 5 (8431fbd) | Run 8 (dddcc51) |
|---|---|---|
| protected register bits in the netlist | 10,020 | 14,116 |
| register bits flipped, every bit whose three copies are built | 4,482 | 10,623 |
| flips whose copies agreed again within 256 clocks | 4,482 | 10,623 |
| RAM words flipped | 61,080 | 61,080 |
| register and RAM runs, failed | 12, 0 | 27, 0 |
| golden run | 111 s | 136 s |

```
seu: 10623 register flips reported by the testbench of 10623 planned
seu: seed 2085247802, 51 runs, 0 failed, 10623 register flips, 10623 agreed again within 256 clocks, 61080 RAM words flipped
```

The register flips were drawn at random times (7,977), next to loads (1,341), next to handshake edges
(1,251), next to PPS edges (27) and next to reset releases (27). Every run's report, bin, peak, floor,
map and interrupts equalled the golden run, with the ECC counters matching the decodes of flipped
words.

The 3,493 protected bits left out are single copies: the control block (3,051, known issue 2), the SRAM
address, control and I/O-cell registers (436, class `io_register`, known issue 4) and the front-end
input cells (6). The corr_back pass state and cancel flag were put in three copies after this run
(commit 13f3726) and were not flipped here.

## Datapath sample

| Flipped bit | Outcome |
|---|---|
| 21 bits (replica source, SRAM B read data, merge bookkeeping, transform bank output, and others) | no change |
| `replica_source.state` bit 1 | a map entry changed, not the report |
| `code_scrubber.state` bit 1 | `ECC_CODE_RAM` uncorrectable count one off (known issue 15) |
| `replica_source.phase` bit 149 | not found in the simulation (known issue 3) |

## corr_back pass state and cancel

On the tree of commit 13f3726 the target list was filtered, outside the repository, to its memory
lines and the flop lines of `core.correlator.back.state_register` and `cancel_register`, and run with
`scripts/seu_campaign.py ... --jobs 2 --with-copies` (no `--netlist`, because the filtered list does not
hold the netlist's count):

```
seu: seed 1952133458, 2 runs, 0 failed, 12 register flips, 12 agreed again within 256 clocks, 61080 RAM words flipped
```

## Staged command copies

On the tree of commit 11dd5cd the same filter kept the memory lines and the flop lines of the command
ports' staged copies (`port_copy[0..2].staged` of `sram_command_link` and `corr_command_link`, 232 bits
a copy):

```
seu: seed 1897350548, 2 runs, 0 failed, 696 register flips, 696 agreed again within 256 clocks, 61080 RAM words flipped
```
