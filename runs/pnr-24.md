# Place and route, run 24 (the SRAM subsystem mapped alone, reset copies for the ranges and sides)

Netlist: `make synth` of commit b839efe: run 23's RTL, the SRAM subsystem mapped to LUTs on its own
(`scripts/synth.tcl`), reset copies of their own for each side's word ranges, replay reads and scrub
engine, and the scrub ranges and their arm loaded from registered copies of the end of capture and
the pass start (`runs/ooc-6.md`). 32,844 LUT4, 9,034 CCU2C and 47,213 flip-flops. `make pnr-release
BUILD=... PNR_THREADS=2 RELEASE_JOBS=4`, `--placer static`, plain router2, on a machine shared with the
upset campaign and the scenarios.

| Seed | Wire length after placement | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Run 23 | Run 20 |
|---|---|---|---|---|---|---|---|
| 3 (committed) | 345,904 | 82.20 | 65.88 | 77.97 | 100.72, fails | 75.83, 97.00 | 75.51, 103.63 |
| 1 | 333808 | 71.47, fails | 57.54 | 95.47 | 100.22, fails | 81.73, 90.67 | 78.22, 96.25 |
| 2 | 334,499 | 77.93 | 73.53 | 78.62 | 92.70, fails | 79.22, 94.73 | 72.74, 87.77 |
| 4 | 334,622 | 74.50, fails | 68.40 | 96.02 | 103.28, fails | 82.75, 88.14 | 77.05, 85.88 |

The last two columns give corr_clk and sram_clk.
Hold is met on every seed, the crossing check passes (2,034 crossings, no failure) and the
triplication check passes (724 local triplicated registers, 12,942 flip-flops in all copies, the
control region alone).

## Outcome

sram_clk is still missed on every seed, at 92.70 to 103.28 MHz against 85.88 to 103.63 in run 20 and
88.14 to 97.00 in run 23: the lowest seed rose by 7 MHz, the best did not. corr_clk holds on the
committed seed with 7.2 MHz to spare (0.51 in run 20) and fails on seeds 1 and 4, so the release
criterion is not met.

The worst sram_clk paths no longer run through deep logic. They are one to six LUT levels with 8.2
to 9.7 ns of routing between cells that the placer puts far apart:

```
seed 3: replay_a_fifo.write_copy[0].held (54, 91) -> wr_in_reset -> core.sram (39, 69) ->
        replay start and replaying logic (39, 21)            9.93 ns, 8.22 ns routing, 6 LUTs
seed 4: sram_status_link.snapshot_copy[1].send (26, 32) -> sent count carry (24, 69) ->
        link.source_copy[1].payload (22, 24)                 9.68 ns, 8.60 ns routing, 3 cells
seed 2: sram_status_link.link.source_copy[2].request (32, 32) -> (22, 66) -> (28, 32)
                                                             10.79 ns, 9.70 ns routing, 3 cells
```

In each the path leaves a unit, crosses 35 to 45 rows to logic that serves another unit and comes
back. The next fixes are registers where the status link's sent count and the replay FIFO's in-reset
level leave their units, so that no path makes the round trip in one clock.

The picture of seed 3 (`make picture`), since replaced by run 27's, showed both SRAM sides on the left third of the device: side B
(teal) sits above side A beside the shared logic, as in run 21, far from its pins in the right-hand
column.
