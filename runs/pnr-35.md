# Place and route, run 35 (capture FIFO empty flag and result map reset)

Netlist: `make synth` of the working tree on commit 0e033ff with run 34's change and the two below:
53,362 LUT4 and 47,012 flip-flops on the placed design. `make pnr-release BUILD=... RELEASE_JOBS=4
PNR_THREADS=2` with run 27's floorplan. The RTL was committed after this run as it was placed.

Cause. Run 34's worst sram_clk paths on seeds 1 and 4 ran from the capture FIFO's read-side held
copies through the held vote, the or with the read side's reset and the empty vote into the SRAM
subsystem's read enable and fetch cycle (7 LUTs, 8.4 to 9.1 ns). Its worst corr_clk path on seed 3
ran from the back end's reset vote, shared by the transforms and the result map, into the map's RAM
port select (13.43 ns, 11.70 ns routing) (`runs/pnr-34.md`).

Change.
- `async_fifo` takes the read side's reset of the next clock (`rd_rst_next`, the vote of the first
  stage of its reset copies) and registers the next in-reset level into the empty copies, so the
  empty flag is one vote of registers. A Verilator assertion checks in every clock that
  `rd_rst_next` was the reset of the clock after and that the flag equals the in-reset level or'ed
  with the flag formed before, as it was built until now. The FIFO benches drive their read reset a
  clock ahead and register it.
- The SRAM subsystem forms its read enable and fetch cycle as a term that holds whatever the FIFO
  flag and a term that holds when the FIFO is empty, kept apart, so that the flag meets them in the
  last LUT. The Verilator assertion of the read enable formed ahead is unchanged and held in every
  scenario.
- The result map has reset copies of its own (`correlator.map_reset_copies`).

Tests on this RTL: `make lint`; `make sim`, 23 of 23 scenarios; `make fifo-test` (seed 1 and reset
seeds 1 to 3); `make stop-test`, 8 rows; `make scrubber-test`; `make fourstate`, no unknown output;
`make flow-test`. All pass.

| Seed | Wire length | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Run 34 |
|---|---|---|---|---|---|---|
| 3 (committed) | 319,659 | 88.42 | 69.65 | 110.55 | 125.09 | 74.47, 121.54 |
| 1 | 304,682 | 77.26 | 74.21 | 117.18 | 127.71 | 90.48, 109.55 |
| 2 | 315,965 | 83.93 | 67.27 | 101.63 | 121.57 | 87.22, 132.08 |
| 4 | 316,205 | 77.10 | 68.62 | 114.23 | 121.08 | 80.28, 119.22 |

Hold is met, the crossing check passes (2,034 crossings, 0 failures) and the triplication check
passes (747 local triplicated registers, 13,011 flip-flops) on all four seeds. Utilization: 53,362
LUT4 (63.8 %), 47,012 flip-flops (56.2 %), 108 DP16KD (51.9 %), 24 MULT18X18D, 152 I/O.

```
| seed3 | yes | 88.42 of 75.00 | 69.65 of 50.00 | 110.55 of 40.92 | 125.09 of 120.00 | met | pass | pass | pass |
| seed1 | yes | 77.26 of 75.00 | 74.21 of 50.00 | 117.18 of 40.92 | 127.71 of 120.00 | met | pass | pass | pass |
| seed2 | yes | 83.93 of 75.00 | 67.27 of 50.00 | 101.63 of 40.92 | 121.57 of 120.00 | met | pass | pass | pass |
| seed4 | yes | 77.10 of 75.00 | 68.62 of 50.00 | 114.23 of 40.92 | 121.08 of 120.00 | met | pass | pass | pass |
The committed placement passes, 3 of 3 other placements pass.
```

The placement picture of this run was replaced by that of run 37 (`runs/pnr-37-placement.png`).

## Outcome

Every clock is met on all four seeds, the committed seed 3 among them. The margins are small:
sram_clk 0.9 to 6.4 % above 120 MHz and corr_clk 2.8 to 17.9 % above 75 MHz, against the third that
the out-of-context target asks of each unit. The worst sram_clk paths now:

```
seeds 3, 2: sram.side_b.slot_valid_register -> scrub_read_register / hit_register logic ->
            controller.can_read_register.d -> issue_write / issue_ce_n     8.0 / 8.2 ns, 6.5 / 6.7 ns routing
seed 1:     sram.count_reset_copies vote (34, 28) -> count_partial_register (28, 12)   7.8 ns, 7.0 ns routing
seed 4:     replay_a_fifo write-side held vote -> wr_in_reset -> sram.replay_start  8.3 ns, 6.6 ns routing
```

Each is a control path of the SRAM subsystem with 3 to 6 LUTs and 6.5 to 7 ns of routing: side B's
scrub request against its capture slot, the word count's reset vote, and a replay FIFO's write-side
in-reset level formed like the read side's empty flag before this run.
