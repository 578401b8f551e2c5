# Single-upset campaign, run 11: the datapath sample again with the held candidate

`make seu-datapath BUILD=... SEU_DATAPATH=200 SEU_JOBS=6 SEU_SEED=1788253685` on commit 2047c0b, the
held candidate of the confirmation rule (`doc/pass_structure.rst`, Confirmation) with run 10's seed,
73 minutes from the start of the testbench build to the last run on a machine shared with a place
and route of four seeds. The golden run took 108 s. The netlist that names the bits is unchanged in
the datapath, so the same 200 bits were drawn at the same times as in run 10 (`runs/seu-10.md`).

```
seu: 0 protected register bits, 0 protected RAM words, 1541367 datapath bits
seu: datapath bits drawn lanes 50, accumulators 40, transforms 40, ncos 30, other 40
seu: seed 1788253685, 200 datapath flips, 0 not made or not finished
```

| Group | Flipped | No change | Map only | Bookkeeping | Report | IRQ or ECC | No results |
|---|---|---|---|---|---|---|---|
| lanes | 50 | 17 | 21 | 12 | 0 | 0 | 0 |
| accumulators | 40 | 19 | 5 | 16 | 0 | 0 | 0 |
| transforms | 40 | 24 | 7 | 9 | 0 | 0 | 0 |
| ncos | 30 | 13 | 11 | 4 | 0 | 2 | 0 |
| other | 40 | 35 | 3 | 1 | 1 | 0 | 0 |
| all | 200 | 108 | 47 | 42 | 1 | 2 | 0 |

Run 10 had 7 report changes, six of them the fault of the confirmation rule. The same six flips
(four accumulator cells and two transform bin store words) now change only the bookkeeping: the
lifted noise pass is held with its rerun's clean values, the signal's pass outranks it and is
confirmed by its rerun, and the report equals the golden run's except for one more candidate tried
in `RESULT_STATUS` and two more runs in `SEARCH_PROGRESS`:

```
datapath052 accumulators core.correlator.back.unit[1].accumulator.cell_group[2].bank.words[271] bit 25:
  changed map 336, map 85, RESULT_STATUS bookkeeping, SEARCH_PROGRESS
```

The one report change left is `core.capture.packed_samples` bit 12 during the capture, which changes
the reported floor, a sample changed ahead of the SECDED encoder and a case that confirmation does
not cover (`doc/protection.rst`). The ECC and interrupt outcomes and the four assertion messages are
those of run 10.

The sample was not redrawn with another seed, and the held candidate's other paths (reported after
a rejection, at the run limit) are covered by the `confirm_upset` and `confirm_limit` scenarios, not
by this sample.
