# Triplicated control block with clock enables and a periodic refresh

The control block became `control_tmr` with three copies of `control` (`copy_a`, `copy_b`,
`copy_c`). Each copy keeps its registers in one packed structure, votes it with the other two
copies' structures and computes every load from the vote. Registers keep their clock enables, and
once in 128 clocks every held register is rewritten from the vote in a clock where the load, if
any, wins. The candidate store stays in distributed RAM, read through a voted port and rewritten
by a walk. The ctrl_clk ends of all eight links, the SPI pin synchronizers and the lock
synchronizer moved into the copies, so every crossing leaves or arrives as three copies.

## Size

Synthesis with `read_slang -D SYNTHESIS`, `synth_ecp5 -nowidelut`. The single block is commit
3cc7246 out of context. One copy alone and `control_tmr` alone are commit d097d82, and the whole
design is `make synth` at commit 1dfb0cc with `keep_hierarchy` on the copies.

| | Single block | One copy | `control_tmr` (three copies) |
|---|---|---|---|
| LUT4 | 3,410 | 8,334 | 25,498 (8,375, 8,605 and 8,511) |
| CCU2C | 400 | 404 | 1,214 |
| flip-flops | 2,072 | 2,446 | 7,338 |
| TRELLIS_DPR16X4 | 26 | 26 | 78 |

| Whole design | Before (3cc7246) | After (1dfb0cc) |
|---|---|---|
| LUT4 | 25,677 | 47,394 (copies 8,188, 8,233 and 8,352) |
| CCU2C | 8,848 | 9,619 |
| flip-flops | 37,368 | 42,050 |
| TRELLIS_DPR16X4 | 41 | 93 |
| DP16KD | 108 | 108 |
| MULT18X18D | 24 | 24 |

A copy is 2.4 to 2.5 times the single block's LUT4, against a target of about 1.4, so the clock
enables saved almost nothing over the voted feedback of `runs/tmr-1.md`. The voted structure has
1,325 bits of sequencer, configuration, result and counter registers, 242 bits of SPI frame state,
103 bits of the candidate read port and 25 bits of link state. Each bit read from the vote costs
one LUT for its voter, and each held bit a second LUT that chooses between the computed load and
the vote (five inputs with the three copies, the load enable and the computed value). Where a
voted value feeds an adder or a comparison the voter does not merge into the LUT behind it. The
count of voted bits, not the way they are refreshed, sets the size. Bringing a copy near 1.4 times
needs fewer voted bits: the results, the ECC and CRC counters and the configuration (about 540
bits) kept once in a SECDED distributed RAM with a scrubber, which the sequencer reads through a
port instead of wires.

## Correction

A bench outside the repository ran `control_tmr` alone (`WATCHDOG_TICK` 50, ports idle), flipped
one bit at a random clock in 20 trials each and counted the clocks until the three copies'
structures, candidate stores and multiplier registers were equal again.

| Flip | Worst clocks to agreement |
|---|---|
| held register (`doppler`) | 123 |
| counter (`tick_count`) | 1 |
| held counter (`ecc_total[5]` bit 15) | 127 |
| SPI frame register (`header` bit 17) | 128 |
| candidate store word | 27 |
| multiplier shift register | 32 |

With the refresh tied off the same bench stops before the first flip, because registers without a
reset never agree.

## Out-of-context placement

`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 67 --placer heap
--router router2 --threads 1 --pre-place scripts/place_regions.py`, netlist d097d82.

| Regions | Seed | Copy's share of its region | Placed wire length | Fmax estimated after placement (MHz) | Route |
|---|---|---|---|---|---|
| three columns (x 2 to 42, 43 to 83, 84 to 124), rows 22 to 93 | 1 | 44 to 45 % | 415,749 | 48.57 | stopped at iteration 6, 20,630 wires overused |
| three bands of 24 rows, x 2 to 124, rows 22 to 93 | 1 | 44 to 45 % | 347,439 | 39.45 | stopped at iteration 1 |
| three bands of 24 rows, x 2 to 124, rows 22 to 93 | 2 | 44 to 45 % | 349,078 | 36.21 | not started |
| three columns, rows 13 to 93 (committed) | 1 | 38.8 to 39.7 % | 429,326 | 44.86 | stopped at iteration 1 |
| three columns, rows 13 to 93 (committed) | 2 | 38.8 to 39.7 % | 434,015 | 44.17 | stopped at iteration 1 |

```
region copy_a: (2, 13) to (42, 93), 12015 cells, 9543 of 24600 logic sites (38.8 %)
region copy_b: (43, 13) to (83, 93), 12243 cells, 9771 of 24600 logic sites (39.7 %)
region copy_c: (84, 13) to (124, 93), 12151 cells, 9679 of 24600 logic sites (39.3 %)
Info: Max frequency for clock 'clk': 44.86 MHz (FAIL at 67.00 MHz)
```

The single block reached 79.38 and 68.92 MHz routed (`runs/ooc-1.md`). Every voted register now
takes its three inputs from three regions about 40 columns apart, so the paths from a peer's
register through the voter into an adder, a comparison or the sequencer's next-state logic cross one
or two regions. No seed meets 67 MHz after placement, and the estimates lie below the 50 MHz of
ctrl_clk itself. The bands gave less wire but a lower estimate, since a path across one band is
longer than a path between neighbouring columns. The columns were committed with that design. No route was completed:
router2 still had 20,000 overused wires after six iterations (about 20 minutes), and the runs were
stopped. The whole design was synthesized but neither placed nor routed with the three copies.

## Not done

- A copy is 2.4 to 2.5 times the single block, not 1.4.
- `control_tmr` does not reach 67 MHz, nor the 50 MHz of ctrl_clk, in the placement estimates.
- `clock_reset` still takes one voted reset request per domain and gives one synchronized in-reset
  level to all three copies. Both need three copies at its ports.
- The link ends outside ctrl_clk are single copies.

## Outcome

This second attempt is not on the main line, which keeps the single control block, because it
neither fits nor places at its clock. The count of voted bits sets both the size and the wiring
between regions, so the next attempt keeps the wide, rarely written state (configuration, results,
counters, pass outcomes, candidates) in protected distributed RAM and votes only the sequencer,
the counters that change every clock and the frame and link state.
