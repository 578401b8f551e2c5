# Single-upset campaign, first runs on the single-copy control block

The campaign of `make seu` was run on commit 3cc7246's RTL, where the control block, the command,
status, report and map links, the FIFO pointers and the corr_clk sequencing registers are still
single copies. The register list came from the names-kept netlist of the RTL, classified by
`doc/protection_classes.csv`, and the flips were made through VPI in the campaign testbench
(search_short's capture and search, 28.2 ms of simulated time, about 5 minutes a run on an idle
core).

| Class | Names-kept netlist | Synthesized netlist |
|---|---|---|
| triplicated flip-flops | 6,304 | 6,652 |
| triplicated register-array bits | 1,399 | 26 LUT RAM cells |
| io_register flip-flops | 284 | 276 |
| datapath flip-flops | 21,933 | 30,440 |
| secded_ram bits | 128,512 | 12 block RAM cells |

Of the 7,987 protected register bits, 2,070 belong to 690 registers whose three copies are found by
name (voted registers of the capture unit, SRAM subsystem and clock monitor, and the reset
synchronizers). The other 5,917 are single copies or copies that the naming rule does not find:
3,059 in the control block, 1,524 in the links, 336 in the FIFO pointers and handshakes, 662 in the
SRAM subsystem (278 of them I/O-cell registers), 277 in the corr_clk sequencing registers, 28 in
the clock monitor's `phase_sync` and `phase_copy`, 11 in the capture unit's `pps_last`, and a few
reset-state and front-end input registers. The protected RAM words are the 58,520 SRAM words of
the capture, 3 x 512 FIFO words, 512 code RAM words and 512 result map entries.

## Full campaign, seed 11

The golden run passed. The register bits were split into 20 runs of about 400 flips, each with
about 3,050 RAM word flips. The machine was shared with other work at a load of 25 on 15 cores, so
a run took 22 minutes, and the campaign was stopped after the first two runs had finished; the
other 18 did not run.

| Run | Register flips reported | Copies agreed again | Single copy | Missing from the simulation | Result |
|---|---|---|---|---|---|
| flips001 | 397 of 400 | 101, each after 1 clock | 296 | 3 | failed |
| flips005 | 396 of 400 | 108, each after 1 clock | 288 | 4 | failed |

Both runs failed, as expected on this RTL. A flip in the single-copy control block aborted the
capture (`CAPTURE_COUNT` 0x3ba9 against 0xe498), the search reported no detection, and the SRAM
counters saturated on the uncaptured words. Every triplicated register whose copies were found was
back in agreement one clock after its flip. Seven listed bits were not found in the simulation and
failed the runs. Two were in `controller.timer` and `controller.tick_count`, whose widths follow
`PASS_TIME_LIMIT` and `WATCHDOG_TICK`, because the netlist had been built with the default
parameters and not the testbench's. The Makefile now passes the testbench's values to yosys, which
removes 8 bits from the list. The other five were among bits 160 to 255 of `controller.read_group`,
which the netlist gives 8 words while the RTL array has 5. That gap is still open.

## Protected copies and RAM words alone, seed 13

To see that the campaign passes where protection exists, one run flipped 150 register bits drawn
from those with three copies found, and 1,500 RAM words, against the golden run of seed 11. All
150 flips were back in agreement one clock after the flip, the results equalled the golden run, and
`ECC_SRAM_A` and `ECC_SRAM_B` equalled the decodes of flipped words counted in the testbench (1,790
and 1,773). The run still failed on one check, because `ECC_CODE_RAM` read 16 where the testbench
had counted none. The testbench opened a new VPI handle for every RAM flip line and recognized a
code RAM flip by the last handle only, so earlier code RAM flips were not tracked, and a prefix
compare one character short sent every result map flip to the FIFO list, where it was not tracked
either. Both were fixed by marking each flip with its memory when the plan is read.

The same draw was run again with the fixed testbench and passed all 31 checks in 265 s. The 150
flips agreed again after one clock, and the four counters equalled the counted decodes (1,790,
1,773, 16 and 0). The 1,500 RAM words were 738 and 692 SRAM words, 14, 13 and 15 FIFO words, 15
code RAM words and 13 result map entries.

## Datapath sample, seed 17

Six datapath bits were flipped, one a run, drawn evenly over the parts of the datapath that the
campaign testbench opens.

| Bit | Effect |
|---|---|
| `correlator.back.quadrant[3].transform.active` | none |
| `correlator.front.merge.words` bit 3 | none |
| `sram.side_b.controller.read_data` bit 16 | none |
| `correlator.back.pending` | map entry 84 changed, report unchanged |
| `correlator.back.unit[0].accumulator.clearing` | none |
| `correlator.back.unit[1].accumulator.cell_group[2].bank.words` bit 2090 | none |

No flip changed the final report. The `pending` flip changed one pass's map entry, which is the
peak search row of the protection chapter's datapath table.

## Sample, seed 7

`make seu-sample` ran its two runs of 18 register flips and 180 RAM word flips each. Both were
stopped by the script's 1,200 s limit on the loaded machine before their pass line, so both
failed, and their flip lines were lost with the unflushed output. The limit is now 2,400 s, and
each flip line is flushed when it is written.

## Sample on the merged design, seed 5

After the SRAM scrub, FIFO pointer, corr_clk and result map changes were merged, the classes file
left 2,339 flip-flop bits without exactly one class, which `make seu-classes` reported, and the
patterns were added for the new registers. The campaign's result map handling was changed for the
map's single dual-port memory and its scrubber.

The golden run then failed on `ECC_RESULT_MAP` reading 0x000c0000, twelve uncorrectable decodes with
no flip planted:

```
tb: FAIL seu: ECC register 0x0043, 0 decodes of flipped words (0xc0000, expected 0x0)
```

The result map's pass write was not held off during reset, so at power-up a random `store` flag
wrote a random word into entry 374 on the first clock, while reset was already asserted, and every
scrub walk counted it until the search cleared the map. The scenarios of `make sim` never read the
counter's total after a search, so they had not shown it. The pass write and the scrubber's
write-back are now held off while the domain is in reset (commit 69bfd65).

`make seu-sample SEU_SEED=5` then passed in 9 min 32 s: the golden run (31 checks, all four ECC
registers 0) and two runs of 18 register flips each, drawn from registers with three copies, with
360 RAM words flipped. All 36 register flips agreed again within 256 clocks, and no run failed.

## What was not run

The remaining 18 runs of the full campaign, a sample run on an idle machine, and datapath flips in
the lanes, which are not opened to VPI.
