# Single-upset campaign, run 10: the datapath sample across the lanes, accumulators, transforms and NCOs

`make seu-datapath BUILD=... SEU_DATAPATH=200 SEU_JOBS=10` on a clean clone of commit b9877a3, seed
1788253685, 47 minutes from the testbench build to the last run on a machine shared with a CI dry
run. The RTL is that of commit b839efe. The sample has a testbench of its own, which flips each bit
through its hierarchical name (`doc/protection.rst`, Datapath sample), so the lanes are reached for
the first time; run 9's sample came from the few datapath variables opened to VPI.

Golden run times of single runs on the shared machine: 172 s for the campaign testbench as before,
480 and 545 s with the datapath variables opened to VPI, 137 s with hierarchical names, and 115 s for
this campaign's golden run.

```
seu: 0 protected register bits, 0 protected RAM words, 1541367 datapath bits
seu: 2490 datapath registers and RAMs found in the simulation (0 s)
seu: datapath bits drawn lanes 50, accumulators 40, transforms 40, ncos 30, other 40
seu: seed 1788253685, 200 datapath flips, 0 not made or not finished
```

| Group | Flipped | No change | Map only | Bookkeeping | Report | IRQ or ECC | No results |
|---|---|---|---|---|---|---|---|
| lanes | 50 | 17 | 21 | 12 | 0 | 0 | 0 |
| accumulators | 40 | 19 | 5 | 12 | 4 | 0 | 0 |
| transforms | 40 | 24 | 7 | 7 | 2 | 0 | 0 |
| ncos | 30 | 13 | 11 | 4 | 0 | 2 | 0 |
| other | 40 | 35 | 3 | 1 | 1 | 0 | 0 |
| all | 200 | 108 | 47 | 36 | 7 | 2 | 0 |

Map only and bookkeeping are covered: one pass's entry changed, and in the bookkeeping cases a
confirmation run or `RESULT_PASS` changed with the reported values equal to the golden run's
(`doc/protection.rst`, Datapath upsets).

## The seven report changes

One, `core.capture.packed_samples` bit 12 during the capture, changed the floor of every pass by a
few counts and the reported floor with them (`RESULT_FLOOR_LOW` 0x02e688c7 to 0x02e68cea). Samples
changed ahead of the SECDED encoder are a case that confirmation does not cover, and the delay, bin
and peak are unchanged.

Six are not among the listed cases, so the campaign counts them as a fault: four accumulator cells
(bits 23, 25 and 26) and two transform bin store words. In each the flip raised a cell of a noise
pass of the search (window 1 or hypothesis 1, entries 84, 85 and 169) far above the signal's pass
(entry 168). In this shortened search of two blocks a pass every noise pass is itself above
`THRESHOLD`, so the flipped pass became the first candidate. Its rerun differed, its third run
equalled the rerun, and the rerun was above threshold, so the search confirmed that pass with the
rerun's clean values, as the confirmation table of `doc/pass_structure.rst` specifies, and reported
a noise cell in place of the signal (delay 200, peak 681,990): delay 442 and peak 31,254 (entry 85,
two runs), delay 516 and peak 24,041 (entry 169, three runs) or delay 274 and peak 25,831 (entry 84,
one run), each from confirmation entry 336:

```
datapath052 accumulators core.correlator.back.unit[1].accumulator.cell_group[2].bank.words[271] bit 25:
  changed map 336, map 85, RESULT_DELAY, RESULT_FREQUENCY, RESULT_PEAK, RESULT_FLOOR_LOW, RESULT_CELL,
  RESULT_PASS, SEARCH_PROGRESS
```

Confirmation checks that the reported values repeat, not that the confirmed candidate still ranks
first once its clean values are known. An upset that lifts a pass which is above threshold on its
own over the strongest pass therefore changes the report. At full length with `THRESHOLD` 0x1AB0 a
noise pass is above threshold in at most 1e-3 of searches, but a second pass of the same signal
(a neighbouring window or hypothesis) can be, and the report would then give that pass's delay and
bin. The RTL and the model were not changed in this run. Ranking a candidate confirmed with its
rerun's values again among the remaining candidates would remove the case.

## Other outcomes

- `replica_source.code_corrected` and `code_uncorrectable` (the code RAM's read decoder flags) each
  made `ECC_CODE_RAM` count a decode that no stored word needed, like the read data registers of
  README known issue 15.
- `timer.segment` bit 4 ended pass 85 in error (`SEARCH_PROGRESS` pass errors 1, `IRQ_STATUS` bit 3)
  with the report unchanged, the case of the block and segment timing.
- Four flips tripped the RTL's own assertions (`block_transform` 'dump during transform' after a lane
  quadrant's `dump_valid` or `fill`, 'bin store read collision' after `drain_pending`, and
  `corr_front` 'step formed ahead differs' after `generator_start`). The runs went on, and the report
  was unchanged in each.

Not covered: one draw of 200 bits out of 1,541,367, so most registers and RAMs were not drawn; the
flip times are drawn over the search or capture only; the protected bits are not part of this
target (`make seu`, `runs/seu-9.md`).
