# Place and route, run 31 (status link count load and side B output enable a clock ahead)

Netlist: `make synth` of commit 764d789, run 27's RTL and floorplan with two changes: 32,844 to
33,056 LUT4 and 47,213 to 47,221 flip-flops. `make pnr-release BUILD=... RAM_REGIONS=constraints/ram_regions.csv
PNR_THREADS=2 RELEASE_JOBS=4`.

Cause. In run 27 the select of the status link's sent counts was `send_voted && !src_rst`, two votes
in front of 3 x 64 flip-flops spread over 60 rows, and seed 3's worst sram_clk path ran from the
sram_clk reset copies through that select (9.08 ns, 7.99 ns of routing). The output cell of
`sram_b_oe_n` is an I/O-cell register already, but it took the vote of four read and scrub stage bits
through a LUT. The stage registers also drive the read outputs and the write-pending flag, so they sit
beside the controller at columns 46 to 56, and the route from that LUT to the pin at column 126 was
5.58 to 9.23 ns (seed 4 of runs 27 and 29).

Change. `reset_copies` gives the first stage's vote as `rst_next`, which every second-stage copy loads,
so it is the reset of the next clock. Each copy of the status link registers `send_next && !src_rst_next`,
which equals `send_voted && !src_rst` one clock later, and loads its counts with its own copy. Both
status links share `snapshot_link` and take the change. In each SRAM controller a plain register
(`output_enable_n`, class `io_register`) takes the output enable a clock ahead from the next values
of the stages, cleared by the reset and the read cancel as the stages are, and loads the output cell.
The pin keeps its cycles (low in c + 4 and c + 5 of a read).

Both changes were proved with SymbiYosys (k-induction, yices). The status link with its handshake cut
away (busy a free input shared by both versions) matched the previous module in the send vote, the
increments and every send and count copy, with LEVEL_BITS and COUNTERS at 2 and 1 and at 26 and 4.
The new count loads equal the old select, and the new `rst` equals the old. For the controller,
`output_enable_n` equals the old cell input from the first clock on. Each proof fails on a planted
fault (the load taken from `src_rst` in place of `src_rst_next`, the cancel left out of the output
enable). The proof files were not committed. `make lint`, `make sim` (23 of 23 scenarios) and
`make seu-classes` (47,221 flip-flops, none without exactly one class) pass on this RTL.

| Seed | Wire length | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Run 27 |
|---|---|---|---|---|---|---|
| 3 (committed) | 322,099 | 74.35, fails | 75.38 | 102.01 | 111.45, fails | 86.39, 110.16 |
| 1 | 306,121 | 74.45, fails | 70.44 | 108.06 | 114.32, fails | 79.61, 102.88 |
| 2 | 332,107 | 85.24 | 73.47 | 107.53 | 99.33, fails | 88.70, 97.07 |
| 4 | 317,943 | 81.73 | 71.06 | 80.60 | 106.06, fails | 75.34, 115.96 |

Hold is met, the crossing check passes (2,034 crossings) and the triplication check passes (726 local
triplicated registers, 12,948 flip-flops) on all four seeds.

## Outcome

sram_clk rose on seeds 3, 1 and 2 and fell by 9.9 MHz on seed 4, and it is still missed on every
seed. corr_clk fails on seeds 3 and 1 by less than 0.7 MHz, on paths that the change does not touch:
one net from `replica_source.window_valid` to the clock enables of the replica register (seed 3,
13.45 ns, 12.99 ns of routing) and the corr_clk reset vote through the code scrubber's reset to the
code load sequence (seed 1). Neither the status link's count select nor side B's output enable is a
worst path on any seed. On three seeds the worst path moved one step on, to the handshake's payload
select inside the same link, `src_send && !src_request`, a vote of the send copies and of the request
copies in front of 3 x 90 payload flip-flops:

```
seed 1: snapshot_copy[0].send (36, 36) -> send vote -> payload select (32, 64) ->
        link.source_copy[1].payload (27, 15)             8.75 ns, 7.66 ns routing
seed 2: link.source_copy[0].request (43, 39) -> request vote -> payload select (34, 64) ->
        link.source_copy[1].payload (32, 20)             10.07 ns, 8.98 ns routing
seed 4: link.source_copy[2].request (42, 36) -> payload select (45, 52) ->
        link.source_copy[0].payload (44, 91)             9.43 ns, 8.35 ns routing
seed 3: replay_a_fifo.write_copy[1].held (7, 17) -> wr_in_reset (11, 21) ->
        sram.replay_a_in_reset (28, 25) -> sram.replaying_register      8.97 ns, 7.26 ns routing
```

Run 32 (`runs/pnr-32.md`) registers that select a clock ahead as well.
