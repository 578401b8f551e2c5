# Place and route, run 32 (the status links' payload take a clock ahead)

Netlist: `make synth` of commit 879965c, run 31's RTL with the handshake's payload take registered a
clock ahead in the two status links: 33,373 LUT4 and 47,227 flip-flops. `make pnr-release BUILD=...
RAM_REGIONS=constraints/ram_regions.csv PNR_THREADS=2 RELEASE_JOBS=4`.

Cause. After run 31 the worst sram_clk path of seeds 1, 2 and 4 was the status link's payload select
in `cdc_handshake`, `src_send && !src_request`, with the votes of the send and request copies in front
of 3 x 90 payload flip-flops spread from row 15 to row 91 (`runs/pnr-31.md`).

Change. `cdc_handshake` has a parameter `SEND_AHEAD`. With it set, the sender gives the next value of
its send (`src_send_next`), and each source copy registers `src_send_next && !src_request_next`, which
equals `src_take` one clock later, and loads its own payload with it. `snapshot_link` sets it with
`send_next`. The other six links keep the voted take and tie `src_send_next` low, so their logic is
unchanged. The take registers power up clear, as `src_take` is clear in the first clock after power-up,
when the send copies are clear and the request copies start at 0.

SymbiYosys (k-induction, yices) proves on a handshake whose send is a register of `src_send_next` that
every copy's registered take equals `src_take` in every clock. A take registered from the present
request in place of its next value fails. `make lint`, `make sim` (23 of 23 scenarios), `make fifo-test`,
`make fourstate` (no unknown output) and `make seu-classes` (47,227 flip-flops, none without exactly
one class) pass on this RTL. The proof files were not committed.

| Seed | Wire length | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Run 27 |
|---|---|---|---|---|---|---|
| 3 (committed) | 317,567 | 81.74 | 69.47 | 102.20 | 120.38 | 86.39, 110.16 |
| 1 | 314,862 | 91.48 | 71.45 | 110.02 | 120.79 | 79.61, 102.88 |
| 2 | 330,346 | 74.65, fails | 68.29 | 110.99 | 102.71, fails | 88.70, 97.07 |
| 4 | 313,160 | 80.33 | 71.32 | 107.79 | 127.57 | 75.34, 115.96 |

Hold is met, the crossing check passes (2,034 crossings) and the triplication check passes (730 local
triplicated registers, 12,960 flip-flops) on all four seeds.

## Outcome

Every clock is met on the committed seed 3 and on seeds 1 and 4, hold too, so the place-and-route
criterion of a release is met by this netlist. The margin is small on seeds 3 and 1 (0.38 and
0.79 MHz). Seed 2 misses sram_clk at 102.71 MHz and corr_clk at 74.65 MHz. The worst sram_clk paths:

```
seed 2: resets.sram_board_reset.chain_a (33, 45) -> sram_counter_rst LUT (33, 88) ->
        capture_read_reset_copies.reset_in LUT (33, 42) ->
        replay_a_write_reset_copies.chain_c (13, 29)     9.74 ns, 8.86 ns routing, 2 LUTs
seed 3: the same path from (32, 68) to replay_b_write_reset_copies.chain_c (15, 31)
                                                          8.31 ns, 7.43 ns routing
seed 1: sram.counters[1].corrected_count_register (62, 90) -> count carry ->
        corrected_count_register (58, 90)                8.28 ns, 5.97 ns routing
seed 4: side_b.slot_valid_register (51, 30) -> scrub requests -> can_read ->
        controller.issue_ce_n (60, 57)                   7.84 ns, 6.34 ns routing
```

On seeds 2 and 3 the vote of the board reset synchronizer (`sram_counter_rst`) is or'ed with the
request reset into `sram_reset_source` in one LUT, and that single net reaches the first stage of
every sram_clk reset copy unit across the die.
The corr_clk path of seed 2 runs from the correlator front's reset vote through the code scrubber's
reset into the replica source (13.40 ns, 12.10 ns of routing), a path that the change does not touch.
The status link and side B's output enable are no worst path on any seed.
