# Out-of-context runs of the SRAM subsystem and the corr_clk units with their new copies

Commits 502c866 and 6958089 triplicate the SRAM subsystem's remaining single registers (the capture
slot, the status counts, the ECC counters, each side's grant and decode flags and each controller's
arbitration, issue, write and read stages), the result map's sequencing, response and counters, the
pass entry and the code RAM ECC counters. Each unit was run before (commit fff3504) and after (commit
6958089) with `make ooc TOP=<unit> FREQ=160 SEED=<n>`, which synthesizes the unit alone (yosys
`read_slang -D SYNTHESIS`, `synth_ecp5 -nowidelut`) and places and routes it with nextpnr-ecp5 0.11.1,
`--out-of-context --placer heap --router router2 --threads 2`, the I/O cells replaced by the fabric
stand-ins of `scripts/ooc`. Figures are the maximum frequency after routing, in MHz.

| Unit | Seed | Before | After |
|---|---|---|---|
| `sram_subsystem` | 1 | 110.14 | 126.52 |
| | 2 | 113.49 | 131.25 |
| | 3 | 106.30 | 109.34 |
| | 4 | 123.84 | 128.68 |
| `result_map` | 1 | 103.48 | 101.45 |
| | 2 | 100.50 | 93.27 |
| | 3 | 98.66 | 101.72 |
| | 4 | 108.08 | 86.33 |
| `corr_front` | 1 | 117.29 | 115.59 |
| | 2 | 111.92 | 116.43 |
| `corr_back` | 1 | 85.98 | 94.38 |
| | 2 | 87.15 | 96.79 |
| | 3 | 91.64 | 84.22 |
| | 4 | 83.02 | 89.73 |

| Unit | LUT4 before | LUT4 after | Flip-flops before | Flip-flops after |
|---|---|---|---|---|
| `sram_subsystem` | 2,260 | 2,701 | 3,754 | 4,540 |
| `result_map` | 975 | 1,065 | 655 | 873 |
| `corr_back` | 4,242 | 4,361 | 5,681 | 5,917 |

## Votes kept off the long paths

A vote is put in front of a register's users, so where a voted flag joined other voted flags in one
decision, that decision grew by a LUT level. Three places were changed so that no vote stands in series
on the known worst paths.

* The result map's block RAM read and write enables are registered from next values, as its entry
  already was, and its write data are cleared outside stores. A first version that voted `store`,
  `pending` and `clearing` in front of the enables gave 81.52 MHz on seed 1, from the `store` vote
  through the port read and the scrubber's write-back into the block RAM's data input (12.27 ns,
  10.43 ns of it routing).
* The end of capture ANDs the capture flag with the limit and drained flags, which are now voted as
  well. The two flags stay separate registers loaded every clock, so the end of capture takes three
  votes side by side and no vote behind another. The worst path of the subsystem before (the capture
  flag's vote through the end of capture into the scrub range, 9.08 ns on seed 1) is not the worst
  path after.
* The votes of the SRAM address, chip enable, write enable, byte writes and data-pin enables stand
  between the fabric copies and the I/O-cell registers, where the SRAM I/O budget does not see them.

## Worst paths after

| Unit | Seed | Path | Delay (ns) |
|---|---|---|---|
| `sram_subsystem` | 1 | side A's slot valid vote through the write grant and the scrub engine's same-word test into its request register | 7.90 |
| `result_map` | 1 to 4 | the host decode of `decode_code` through the syndrome and the word select into the copies of `read_data` | 9.86 to 11.58 |
| `corr_front` | 1 | the code generator's voted write address into the code RAM address | 8.53 |
| `corr_back` | 1, 2 | a transform's valid flag into a bin store's address or enable | 10.33 to 10.60 |
| `corr_back` | 3, 4 | the result map's host decode into the copies of `read_data` | 11.14 to 11.87 |

The result map's worst path is the same host decode as before, with 6 or 7 LUT levels against 7 or 8,
but its routing grew from 7.34 to 8.22 ns to 8.12 to 9.67 ns, because its last LUTs now load three
copies of the 32-bit response instead of one. Its figures fall by 2 to 20 % on three seeds and stay
above 75 MHz on all four. This path was already among the worst corr_clk paths of the whole device in
`runs/pnr-16.md`. Within `corr_back` the same path was the worst before on seeds 1 and 2 (11.63 and
11.48 ns) and is the worst after on seeds 3 and 4, and the unit's figures rise on three seeds of four,
so placement moves these figures more than the copies do.

## Whole-device routes

The out-of-context runs replace the I/O cells by fabric stand-ins and have no pins, so they cannot show
the distance between a side's logic and its row of pins. `make pnr SEED=<n> BUILD=...` was therefore run
on the synthesized netlist of commit 6958089 (28,637 LUT4 and 42,083 flip-flops against 27,930 and
40,999 in `runs/pnr-16.md`) for seeds 3, 1 and 2, with `--placer static` and two threads, about 21
minutes each. Seed 4 was not run.

| Seed | corr_clk (75) | sram_clk (120) | ctrl_clk (50) | fe_clk (40.92) | Run 16 corr_clk | Run 16 sram_clk |
|---|---|---|---|---|---|---|
| 3 (committed) | 60.27, fails | 86.82, fails | 68.85 | 108.51 | 69.07 | 96.73 |
| 1 | 75.34 | 83.35, fails | 71.05 | 113.66 | 71.99 | 110.61 |
| 2 | 67.16, fails | 88.50, fails | 71.49 | 115.82 | 71.97 | 113.21 |

Hold is met, the crossing check passes (827 crossings) and the triplication check passes on all three
seeds, with 451 local triplicated registers and 6,246 flip-flops in their copies, none merged (290 and
4,632 in run 16).

sram_clk falls on every seed, by 10 to 27 MHz. Its worst path is now side B's scrub or replay request
through the grant into the copies of `issue_bw_n` (11.30 to 12.00 ns, 17 segments). On seed 3 the
request logic lies at column 30 to 33 and the copies at column 85 to 105, beside side B's pins, with
6.04 ns of routing on the two nets between. Each of these copies now feeds the I/O cell through its
vote, so the placer draws all three to the pins, while the single issue register before could stay
beside its logic and take the whole cycle for the route to the pin. corr_clk moves with the placement
as before (60.27 to 75.34 MHz against 69.07 to 71.99). Its worst path on all three seeds runs from the
corr_clk reset copy beside `corr_back` through the result map's write enable and the scrubber's
write-back into a block RAM data or address input (13.27 to 16.59 ns), which run 16 showed from `store`
on seed 2.

The release criterion stays unmet, and sram_clk is further from it than in run 16. The triplicated issue
and write stages in front of the SRAM I/O cells cost this margin. Two ways out were not tried: a
placement region per side that keeps its request logic beside its pins, or the votes of these stages
moved one register earlier, with the single registers that load the I/O cells classed `io_register`.
