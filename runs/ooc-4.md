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
