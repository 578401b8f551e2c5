# Out-of-context runs of the SRAM sides after the capture fetch and pin-group copies

The whole-device routes of `runs/pnr-6.md` gave sram_clk 72 to 101 MHz against 120 MHz. Their worst
path started at the capture FIFO's block RAM output (5.05 ns clock to output on the route of the
CI dry run of commit 77b56fd) and formed the 36-bit syndrome and parity of the capture word in the
same clock. The next ones fanned single registers of SRAM B's side out to its row of pins, for
example the first write-data stage to the 36 output-enable registers with 6.2 to 6.5 ns of routing
on one net.

The capture word is now registered as it leaves the FIFO, and the correction of its first-word
flag is formed from that register and registered in the next cycle. A capture FIFO read takes 6
cycles instead of 5 (`FETCH_CYCLES`), which the pipeline model follows, and `make model` passes
(1,315,516 states, 168 s). Each group of pins has its own copy of the issue selects and of the
first write-data stage, and the replay address reaches the issue register from plain per-bit copies
loaded from the voted address's next value, so no cycle relation changes.

Both units were synthesized alone (yosys `read_slang -D SYNTHESIS`, `synth_ecp5 -nowidelut`) and
placed and routed alone with nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7
--out-of-context --freq 160 --placer heap --router router2`, seeds 1 and 2. As in `runs/ooc-1.md`
the I/O wrappers of `rtl/ecp5/` were replaced by fabric stand-ins, which are kept outside the
repository, so the figures leave out the I/O cells, the pins and the capture FIFO. The two causes
above lie outside these runs, and only a whole-device route shows them.

| Unit | Seed | Before (commit 3cc7246) | After (commit 6d12a04) |
|---|---|---|---|
| sram_side | 1 | 198.57 | 213.40 |
| sram_side | 2 | 187.83 | 175.50 |
| sram_subsystem | 1 | 174.37 | 164.26 |
| sram_subsystem | 2 | 182.78 | 168.29 |

A first version that still corrected the flag in the take's own cycle gave 147.04 MHz for the
subsystem on seed 2, from the flag register through four LUT levels into the take registers
(6.80 ns), and was changed as described above.

## Worst paths left

```
sram_subsystem, seed 1, 6.09 ns
  side_b.count_step_register.copy_c  ->  side_b.start_register vote  ->  credit vote
  ->  request_next (2 LUTs)  ->  side_b.request_register.copy_b
sram_side, seed 1, 4.69 ns
  select[3].issued_part_register  ->  count_step logic (3 LUTs)  ->  count_register
```

The subsystem's worst path is the replay request of SRAM B, five LUT levels from the read count's
sign through the votes of start, credit and halt. It meets 160 MHz on both seeds and is the next
one to shorten. No whole-device route was run with these changes.

In the netlists of these runs synthesis had merged the select copies and the write-stage copies
back into one flip-flop each, because their `keep` was given on a vector. Each copy now has its own
block, and a synthesis of `sram_side` alone shows 7 write-select, 3 read-select and 4 first-stage
copies. The out-of-context runs were not repeated after that change.
