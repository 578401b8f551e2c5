# Triplicated control block with its wide state in distributed RAM

The second attempt (`runs/tmr-2.md`) voted about 1,700 bits per copy, and every voted bit cost a
voter and, when held, a second LUT that chose between the load and the vote. This attempt keeps
three copies of the state that is written rarely, one in each control copy, in two distributed
RAMs per copy, and rewrites them from the vote with a walk that reads one word from each copy. A
copy reads its own RAM words without a vote, so only the walk's word crosses between the copies.
One SECDED register file outside the copies was the other choice. It was not taken because every
read of it by the sequencer would have run from the three copies' voted address to one RAM and
back into all three regions, the path that already limited the clock, and because one write port
would have had to take the vote of three write requests.

The register file holds 13 words of 32 bits: `DOPPLER`, `PRED_DELAY`, `THRESHOLD`,
`CAPTURE_COUNT`, the upper half of `RESULT_STATUS`, the seven result words and
`SEARCH_PROGRESS`. The candidate store, already a RAM, took the pick, the pass outcome and the
rerun's outcome as words 9 to 11, so the 295 bits of those three registers left the vote. The
divider's `remainder` and `divisor`, the pass command's `carrier_word`, `code_rate` and
`block_start` and the host read data became registers of one copy that are cleared when not in
use. The RAM ports are addressed from each copy's own state rather than the vote.

## Voted bits

| Group | Before (1dfb0cc) | After |
|---|---|---|
| sequencer, configuration, flags and counters (`control_registers_t`) | 1,337 | 615 |
| SPI frame state, two ports | 242 | 242 |
| link state, requests and lock | 25 | 25 |
| candidate store port (`slot`) | 103 | 103 |
| register file walk word and flag | 0 | 33 |
| total (`control_state_t`) | 1,707 | 1,018 |

Of the 615, the ECC and frame error counters take 160 and the configuration that the sequencer
reads at any time or sends as link payload takes 122. Moving the counters into the register file
as well was tried: each status snapshot adds to four counters in one clock, so the increments had
to wait in each copy until the RAM port was free, and the waiting adders and registers made a copy
155 LUT4 larger (6,074) than with the counters voted. That change was not kept.

## Size

Synthesis of `control_tmr` alone with `read_slang -D SYNTHESIS`, `keep_hierarchy` on the copies
and `synth_ecp5 -nowidelut`. The single block and the second attempt are the figures of
`runs/tmr-2.md`, and this attempt's `control_tmr` is commit f48c09a.

| | Single block (3cc7246) | Second attempt, one copy | This attempt, one copy | `control_tmr` |
|---|---|---|---|---|
| LUT4 | 3,410 | 8,334 | 5,791 to 5,804 | 17,402 |
| CCU2C | 400 | 404 | 404 to 405 | 1,213 |
| flip-flops | 2,072 | 2,446 | 1,989 | 5,967 |
| TRELLIS_DPR16X4 | 26 | 26 | 67 | 201 |

| Whole design (`make synth`) | Second attempt (1dfb0cc) | This attempt (f48c09a) |
|---|---|---|
| LUT4 | 47,394 (copies 8,188, 8,233 and 8,352) | 39,979 (copies 5,731, 5,866 and 5,753) |
| CCU2C | 9,619 | 9,617 |
| flip-flops | 42,050 | 40,679 |
| TRELLIS_DPR16X4 | 93 | 216 |
| DP16KD | 108 | 108 |
| MULT18X18D | 24 | 24 |

A copy is 1.70 times the single block's LUT4, against a target of about 1.5. The difference
of about 2,400 LUT4 is mostly the voters and refresh multiplexers of the 1,018 voted bits.

## Correction

A bench outside the repository ran `control_tmr` alone in Icarus (`WATCHDOG_TICK` 50, ports idle,
the RAMs started equal), flipped one bit of one copy at a random clock, 20 times per kind, and
counted the clocks until the three copies' voted structures, register files, candidate stores and
unvoted working registers were equal again.

| Flip | Worst clocks to agreement |
|---|---|
| held voted register (any bit of `control_registers_t`) | 128 |
| written flag (`register_written`) | 120 |
| SPI frame register (`header`) | 125 |
| register file word | 30 |
| candidate store word | 35 |
| pick, outcome or rerun word | 35 |
| counter (`tick_count`) | 1 |
| `slot` | 1 |

With the register file's write-back tied off, the same bench stops at its first register file
flip (`FAIL: register file word bit 2 word 8 not corrected`). The ports were idle, so neither walk
was held up by host reads, scans or functional writes, and the bounds stated in the protection
chapter for those cases were not measured.

## Out-of-context placement and routing

`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 67 --placer heap
--router router2 --threads 1 --pre-place scripts/place_regions.py`, `REGION_STRIP=core.controller.`,
seed 1. The netlists are `control_tmr` alone as above.

| Netlist | Regions | Copy's share of its region | Placed wire length | Fmax estimated after placement (MHz) | Route |
|---|---|---|---|---|---|
| 1dfb0cc (second attempt) | three columns, rows 13 to 93 | 39 to 40 % | 429,326 | 44.86 | stopped at iteration 1 |
| RAM ports addressed from the vote | three boxes in a row, x 2 to 121, rows 40 to 80 | not recorded | 270,181 | 36.01 | stopped before the first iteration ended |
| d574499 | three boxes in a triangle (`constraints/regions.csv`) | 57.7 to 58.4 % | 248,404 | 46.58 | stopped at iteration 9 after about 20 minutes, 19,620 wires overused |
| d574499 | none | | 127,739 | 38.42 | routed at iteration 31 in 83 s, 44.73 MHz |
| f48c09a | three boxes in a triangle | 57.9 to 58.1 % | 258,409 | 47.63 | not run |
| f48c09a | none | | 131,170 | 39.69 | routed at iteration 37 in 105 s, 41.69 MHz |

```
region copy_a: (8, 14) to (49, 53), 9317 cells, 7263 of 12432 logic sites (58.4 %)
region copy_b: (50, 14) to (91, 53), 9230 cells, 7176 of 12432 logic sites (57.7 %)
region copy_c: (29, 54) to (70, 93), 9267 cells, 7213 of 12432 logic sites (58.0 %)
Info: Max frequency for clock 'clk': 46.58 MHz (FAIL at 67.00 MHz)
Info:     iter=9 wires=386257 overused=19620 overuse=20561 archfail=NA
```

The first placement of this attempt addressed the RAMs from the voted state and placed the boxes
in a row, so copy A's voted paths reached 80 columns to copy C and ran on through a RAM read into
adders. Addressing the RAMs from each copy's own state and placing the boxes as a triangle, 42 to
45 tiles between centres, raised the estimate to 46.58 MHz, still below 67 MHz and below the
50 MHz of ctrl_clk.

The regions double the wire length of the free placement and do not route. Each of the 1,018
voted bits of each copy is a net from its region to both other regions, about 6,100 nets of 40 or
more tiles, and they crowd the seams between the boxes. Without regions the copies mix, the same
netlist routes in 83 s, and its worst path (22.36 ns, 19.19 ns of it routing) runs from copy A's
sequencer state through the outcome port's address and a candidate store read into the
comparison of two pass orders, the store's write enable and its write address. That comparison
is now registered in the clock before the decision (`slot_later`, `slot_earlier`, commit
f48c09a). The next free route then fell to 41.69 MHz on another path, 23.99 ns from copy A's
sequencer state through the register file's sequencer port (`DOPPLER`) and three chained adders
into the frequency result of `PARAM_FREQUENCY`. The two free routes differ by their placement as
much as by the change, and neither comes near 67 MHz.

## Checks

On commit f48c09a: `make lint`, the fifteen scenarios of `make sim` (Verilator built with `-j 2`),
`make fourstate` and `make synth` passed. The correction bench above ran on f48c09a
as well. Nothing was run on the device.

## Not done

- A copy is 1.70 times the single block, not 1.5.
- `control_tmr` reaches neither 67 MHz nor the 50 MHz of ctrl_clk in the placement estimate, and
  its placement in the regions did not route (d574499).
- The whole design was not placed or routed with the three copies, since `control_tmr` did not
  route alone.
- The ECC and frame error counters and the configuration read by the sequencer stay voted.
- The walks' bounds under host reads, scans and functional writes are derived, not measured.

## Outcome

This third attempt is not on the main line either, which keeps the single control block. Three
attempts (`runs/tmr-1.md`, `runs/tmr-2.md` and this one) have missed the size and clock of a
triplicated control block. The best is this one: 1.70 times the single block a copy, 39,979 LUT4
for the whole design, and 44.73 MHz routed out of context without regions, against the 50 MHz of
ctrl_clk. What limits it is the sequencer's arithmetic behind voted state that crosses between
regions: with the copies apart the voted nets crowd the seams between the regions, and with them
mixed the paths from one copy's state through its adders stay above 20 ns.
