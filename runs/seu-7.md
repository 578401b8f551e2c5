# Single-upset campaign, run 7 (the links in three copies)

The eight links between the control block and the other domains (`fe_command_link`,
`sram_command_link`, `corr_command_link`, `map_request_link`, `sram_status_link`, `corr_status_link`,
`pass_report_link` and `map_response_link`) were built as one copy and failed every campaign run that
flipped them (`runs/seu-4.md`). They now keep three copies of every register on both sides of the
crossing (`doc/protection.rst`, Links). This run flips the link registers alone.

## Copies in the campaign's list

`$BUILD/seu/targets.txt` as the `seu` rule of the Makefile builds it, before (commit fff3504) and after
(commit 0150e82, the RTL of this run). A flop line names its register and, after its sixth field, the other copies.

| Link flop lines | Before | After |
|---|---|---|
| lines | 1,524 | 4,584 |
| lines with 6 fields (no copy found) | 1,524 | 0 |
| lines with 8 fields (two copies found) | 0 | 4,584 |

The four links without a `src_dropped` consumer now keep the three dropped flags as well, so the
count is 3 x 1,528.

## Campaign

The targets file was filtered outside the repository to its 134 memory lines and the flop lines
under `core.*_link.`, and run as

```
python3 scripts/seu_campaign.py --simulator $BUILD/tb-seu/Vtb_top --targets links-targets.txt \
    --build $BUILD/seu/links --jobs 3 --with-copies
```

without `--netlist`, since the filtered list no longer matches the netlist's count.

| Figure | Value |
|---|---|
| runs | 12, 382 register flips each, with the RAM words shared among them |
| register bits flipped | 4,584, every link register bit |
| register flips whose copies agreed again within 256 clocks | 4,584, each after one clock |
| RAM words flipped | 61,080 |
| runs failed | 0 |
| golden run | 126 s |

```
seu: seed 1335581569, 12 runs, 0 failed, 4584 register flips, 4584 agreed again within 256 clocks, 61080 RAM words flipped
```

The flips were made at random times (3,363), next to handshake edges (607), next to loads
(590), next to PPS edges (12) and next to reset releases (12). Each run's report, bin, peak, floor,
map and interrupts equalled the golden run, with the ECC counters matching the decodes of flipped
words. The campaign watches the flipped bit alone, so a flip of a synchronizer's first stage counts
as agreed after one clock while its value takes one more clock to leave the second stage, which the
vote of the three copies masks.

## Cost

`make synth`, `$BUILD/synth/utilization.txt`:

| Cell | Before (fff3504) | After (0150e82) | Change |
|---|---|---|---|
| LUT4 | 27,930 | 30,807 | +2,877 |
| TRELLIS_FF | 40,999 | 44,083 | +3,084 |
| CCU2C | 9,017 | 9,022 | +5 |

Every copy loads from the vote on every clock, which costs one selection in front of each register
bit and one vote behind it, about 1.9 LUT4 for each of the 1,528 bits.

## Place and route of seed 3

`make pnr SEED=3` (static placer, two threads), which fails on the missed sram_clk as on every run
since run 16. The first route was of commit 32edb5a, the second of commit 0150e82.

| Clock | Run 16, seed 3 | First route | Second route |
|---|---|---|---|
| corr_clk (75 MHz) | 69.07 | 80.90 | 79.40 |
| sram_clk (120 MHz) | 96.73 | 101.47 | 91.17 |
| ctrl_clk (50 MHz) | 67.85 | 75.11 | 65.29 |
| fe_clk (40.92 MHz) | 94.03 | 80.92 | 90.85 |
| LUT4 placed | 47,926 | 50,776 | 50,817 |

The first route's worst sram_clk path (9.85 ns, 8.35 ns of it routing) ran from an acknowledge
synchronizer copy of `sram_status_link` through the busy vote to the select of all 270 payload
copies. Commit 0150e82 takes busy off that select. The second route's worst sram_clk path (10.97 ns,
9.05 ns routing) runs from a `sram_command_link` valid copy through the valid and operation votes
into the SRAM subsystem's read enable, between cells 42 rows apart. The vote adds one LUT level to
the command decode in `acq_core`, which the link's ports leave outside the link. Both routes move
sram_clk by about as much as the seeds of run 16 differ, so the two routes do not show whether the
links cost sram_clk frequency.

Both routes pass the crossing check (2,034 crossings, 0 failures, the worst link path 8.37 ns of
its 16.67 ns bound) and the triplication check (438 local triplicated registers, 9,348 flip-flops
in all copies, none merged), with no hold violation.

## Synchronizer skew

The sync_skew scenario now also delays one request synchronizer copy of `corr_command_link` and of
`pass_report_link` by a clock at every request, each copy in turn. In its run all 12 delayed copies
lagged the other two by a clock, every copy took the voted request in the same clock, and the
search equalled the model (36 checks, 0 failed). A copy of the tree whose destination copies take
their own synchronizer output instead of the vote fails the scenario (`link requests taken by every
copy in one clock (0x0, expected 0xc)`).

## Not run

The whole `make seu`, which still fails on the single-copy control block, the other release seeds,
`make mutants`, `make coverage` and a CI dry run.
