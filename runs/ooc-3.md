# Out-of-context runs of the corr_clk units

Each unit was synthesized alone (yosys `read_slang -D SYNTHESIS`, `synth_ecp5 -nowidelut`) and placed
and routed alone with nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7 --out-of-context
--freq 100 --placer heap --router router2 --threads 1`, seeds 1 and 2. 100 MHz is a third above the
75 MHz of corr_clk. A second top level, not committed, puts the read sides of the two replay FIFOs in
front of `corr_front`, because the worst whole-design paths of `runs/pnr-6.md` start in the FIFOs.

## Replay merge and step fan-out

The whole-design routes of `runs/pnr-6.md` gave corr_clk 74.74 to 79.67 MHz. Their worst paths were
control paths of the front end. One ran from the read pointer of replay FIFO A through its empty
flag, the merge's issue decision and the choice of FIFO into the block RAM enable of FIFO B (13.38 ns,
nine LUT levels). The other ran from the gearbox fill through the decoded sample step and the
replica's end-of-word test into its fetch index (13.26 ns), with 3.09 ns of routing on the step
alone, which fanned out to the merge, the carrier NCO, the pass timer, the replica and the lane
flags.

The changes keep every sample, every step and every pipeline delay of the datapath, so the model
comparison is unchanged.

* The merge forms the read enables of the next clock from its voted bookkeeping, one enable per
  FIFO, so each FIFO's read depends only on its own empty flag. The word count is a down counter,
  and the late issue only selects between counts formed without it.
* The step of the next clock is formed from the next state and the gearbox's next fill and
  registered once for each of its users. An assertion compares the registered steps with the step
  decoded in its own clock in every simulation. With the gearbox's current fill put in place of
  its next fill, `search_short` stops on that assertion in the first pass.
* A taken pass start is registered before it fans out, so a pass starts one clock after its
  command. This moves no sample.
* The replica registers its fetch request, so a code word takes four clocks instead of three to
  arrive, against at least seven clocks that a word lasts. The end-of-word test is spelt out for
  32 and 22 chips instead of a second carry chain.

## Figures

| Unit | Seed | Before, commit 3cc7246 (MHz) | After, commit 41bce5b (MHz) |
|---|---|---|---|
| `corr_front` with `replay_merge` and `replica_generator` | 1 | 115.96 | 121.17 |
| | 2 | 119.55 | 125.25 |
| `corr_front` behind the replay FIFOs | 1 | 115.07 | 116.82 |
| | 2 | 116.32 | 108.31 |
| `lane_quadrant` | 1 | 103.38 | 117.69 |
| | 2 | 108.08 | 121.26 |
| `block_transform` | 1 | 140.31 | unchanged |
| | 2 | 126.66 | unchanged |
| `nc_accumulator` | 1 | 119.76 | unchanged |
| | 2 | 131.89 | unchanged |
| `peak_search` | 1 | 132.80 | unchanged |
| | 2 | 133.96 | unchanged |
| `result_map` | 1 | 116.13 | unchanged |
| | 2 | 95.46, fails | unchanged |

The `lane_quadrant` after figures are those of commit 2dd6fdc, the others of commit 41bce5b.
The triplicated pass sequence, bookkeeping, code load and pass completion are included in the after
figures. A first version without the registered start and fetch gave 103.77 and 108.24 MHz for
`corr_front`, its worst paths running from the voted pass state through the start into the replica
and from the replica's chip step through the end-of-word test into its fetch address.

## Worst paths left

| Unit | Seed | Path | Delay (ns) |
|---|---|---|---|
| `corr_front` | 1 | replica code word register through the SECDED decode into the next word | 8.25 |
| `corr_front` behind the FIFOs | 2 | voted code generator write through the code RAM address select and the scrubber's same-word test into the scrub port enable | 9.23 |
| `lane_quadrant` | 1 | registered clock sum of a lane through its sum carry chain into its shadow register | 8.50 |
| `result_map` | 2 | SECDED decode of a map entry and the word select into the read data | 10.48 |

`corr_core` as a whole (36,541 LUT4, 30,063 flip-flops, 105 DP16KD) was still refining its
placement after 30 minutes on one thread and was stopped, so it has no out-of-context figure.

## Whole-design route of commit 41bce5b

`make synth` of commit 41bce5b gave 25,981 LUT4, 8,846 CCU2C, 37,649 flip-flops and 108 DP16KD. It
was placed and routed once with the options of `runs/pnr-6.md` on seed 3, with two threads instead
of three, in 45 min 52 s. It routed at iteration 97 and nextpnr reported:

```
Info: Max frequency for clock             '$glbnet$ctrl_clk': 65.87 MHz (PASS at 50.00 MHz)
Warning: Max frequency for clock             '$glbnet$corr_clk': 65.80 MHz (FAIL at 75.00 MHz)
Warning: Max frequency for clock             '$glbnet$sram_clk': 91.05 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock '$glbnet$fe_clk$TRELLIS_IO_IN': 107.97 MHz (PASS at 40.92 MHz)
```

The arrival times in the report show that 19 corr_clk endpoints miss 13.33 ns, all in the lanes:
18 clock sums of lane group 2 of quadrant 3, whose operand registers were placed far from their 16
lanes (15.20 ns, 13.34 ns of it routing over two cells), and one group operand register of quadrant
0 (13.41 ns). The front end's latest arrivals are 11.26 ns (a chip step enable of the replica), 11.16
ns (the replay bookkeeping) and 10.98 ns (the code RAM scrub port), against 13.38 and 13.26 ns before.

The lanes' operand registers were therefore split into eight groups of eight lanes instead of four
of sixteen (commit 2dd6fdc), which costs 244 flip-flops a quadrant and gave the `lane_quadrant`
figures above. That netlist has not been routed as a whole.
