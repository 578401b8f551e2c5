# Single-upset campaign, run 15: the datapath sample on the RTL of run 39

`make seu-datapath BUILD=... SEU_JOBS=8 SEU_SEED=1788253685` on a fresh clone of commit 595d38e, whose
RTL and testbench are those of commit 557225a (run 39, `runs/pnr-39.md`), with the seed of runs 10
to 12. 52 min 28 s from the model build to the last run, on a machine shared for about its first 20
minutes with a CI dry run. The golden run took 126 s.

Against run 12 (commit 3ed1a8f) the RTL has the code phase in 1/16 sample with a quarter-chip
replica start phase (472c2d7), each SRAM side's registered zero syndrome (0ed1c9a), the reset tag of
the SRAM subsystem, word counts without reset, the SRAM status link sending through the domain reset
and the front-end input registers on the falling edge. The netlist that names the datapath bits has
1,541,369 bits, two more than in runs 11 and 12, so the bits drawn are not known to be run 12's; the
run did not compare them bit by bit (run 12's record lists only its report change).

```
seu: 0 protected register bits, 0 protected RAM words, 1541369 datapath bits
seu: datapath bits drawn lanes 50, accumulators 40, transforms 40, ncos 30, other 40
seu: seed 1788253685, 200 datapath flips, 0 not made or not finished
```

| Group | Flipped | No change | Map only | Bookkeeping | Report | IRQ or ECC | No results | Failed |
|---|---|---|---|---|---|---|---|---|
| lanes | 50 | 19 | 18 | 13 | 0 | 0 | 0 | 0 |
| accumulators | 40 | 18 | 9 | 13 | 0 | 0 | 0 | 0 |
| transforms | 40 | 25 | 10 | 5 | 0 | 0 | 0 | 0 |
| ncos | 30 | 16 | 7 | 5 | 0 | 2 | 0 | 0 |
| other | 40 | 35 | 0 | 4 | 1 | 0 | 0 | 0 |
| all | 200 | 113 | 44 | 40 | 1 | 2 | 0 | 0 |

The one report change is the listed capture-sample case, a sample changed ahead of the SECDED
encoder (`doc/protection.rst`, Datapath upsets), here in another bit than in runs 11 and 12:

```
seu: datapath191 other core.capture.packed_samples bit 6 at 18062.8 us: changed map 168, map 169, map 336, map 84, map 85, RESULT_FLOOR_LOW
```

Other outcomes, of the same kinds as in runs 10 to 12:

- `replica_source.code_uncorrectable` and `code_corrected` each made `ECC_CODE_RAM` count a decode
  that no stored word needed (the two IRQ or ECC outcomes).
- `timer.segment` bit 1 ended a pass in error: `SEARCH_PROGRESS` counts one pass error and one more
  run, `IRQ_STATUS` bit 3 is set and map entry 336 differs, with the report unchanged (counted as
  bookkeeping, because `SEARCH_PROGRESS` changed).
- Four flips tripped the RTL's own assertions, and the runs went on with the report unchanged:
  `block_transform.sv:289` 'dump during transform' after a lane quadrant's `dump_valid` and `fill`,
  `block_transform.sv:288` 'bin store read collision' after `drain_pending`, and `corr_front.sv:170`
  'step formed ahead differs' after `generator_start`.

Not covered: one draw of 200 bits out of 1,541,369, with one seed; the flip times are drawn over the
search or capture only; the protected bits are the whole campaign's (`runs/seu-14.md`).
