# B3I acquisition engine

A weak-signal BeiDou B3I acquisition engine for an LFE5U-85F-7 in the CABGA554
package. After a PPS edge it captures 1.435 s of 2-bit baseband into two
external SRAMs, then searches the capture for one satellite at a time with 256
correlator lanes at 75 MHz, 10 ms coherent blocks resolved into 40 Doppler bins
and non-coherent sums that follow each bin's code drift. The host writes the
satellite's G2 start state, Doppler, secondary code and predicted delay over
SPI and reads the code phase against the PPS sample, the bin, the peak, the
noise floor and a map of every pass.

The RTL is SystemVerilog (`rtl/`), with a bit-exact C++17 model (`model/`)
that is the reference for every testbench. The specification is the reference
manual in `doc/` (start at `doc/index.rst`).

| Folder | Contents |
|---|---|
| `rtl/` | the design, `acq_top` at the top |
| `model/` | the model, signal synthesizer, campaign tools, unit tests, Murphi models |
| `tb/` | the top-level testbench (Verilator, model through DPI) |
| `tests/cases/` | testbench scenario settings and hand-written inputs in nextpnr's formats for the report scripts |
| `tests/mutants.csv` | the planted faults |
| `constraints/` | pin, bank and clock tables and the LPF generated from them |
| `scripts/` | flow and check scripts |
| `runs/` | records of the runs that decided something |
| `doc/` | the specification |

## Test command

```
make ci
```

`.ci/run` installs what is missing and runs this command. It runs Verilator
lint, a parse of the specification, the model's unit tests and self-check, the
constraint check, the tests of the place-and-route report scripts, the fifteen
testbench scenarios, the four-state Icarus run, synthesis of the whole design
with a check of its ports against the pin table, place and route with packing
by `ecppack` (`make pack-ci`), and the planted-fault check. It needs yosys with
`read_slang`, nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog, g++ and
Python 3.

`make pack-ci` routes the committed seed 3 with `--timing-allow-fail`, because
the clock targets are a release check that is not met yet (see Known issues).
nextpnr's parallel refinement does not repeat its placement from the same
netlist and seed, and not every placement routes, so when seed 3 has not routed
within 35 minutes seed 1 is placed and routed instead. The check fails when
neither routes in its time or `ecppack` fails.

Release runs are outside CI:

| Command | What it runs |
|---|---|
| `make release` | unit tests, Murphi models, detection campaign, coverage, flow-script tests, the four-state run, the default watchdog timeout, the netlist smoke test, and place and route on seeds 1 to 4 side by side, each with its summary and crossing check |
| `make pnr SEED=n` | place and route of one seed (committed seed 3) with its summary and crossing check, failing on a missed clock |
| `make pack` | place and route of the committed seed and `ecppack` |
| `make picture` | the placement picture of the committed seed |
| `make detect` | noise-only statistics and the 200-satellite detection campaign at full size |
| `make model` | the Murphi models of the SRAM controller (needs the Debian package `rumur`) |
| `make coverage` | the testbench scenarios with line coverage, failing under 90 % of RTL lines |
| `make fourstate` | the four-state Icarus run of `acq_top` (also in CI) |
| `make netlist-sim` | the netlist smoke test (search_short on the synthesized netlist, over an hour) |
| `make watchdog-default` | the default 1000 ms watchdog timeout at the real tick (about an hour) |

## Status

Figures name the run record in `runs/` or the commit they come from. The CI dry
run is `.ci/run` on a fresh clone of commit 77b56fd with an empty `HOME` and
`CI=true`: it passed in 25 min 25 s on this machine, seed 3
routing at iteration 45 and packing. Later commits change documents and add
the generator of three flow-test inputs.

| Requirement or target | Status | Figure and source |
|---|---|---|
| 90 % of satellites detected at 22 dB-Hz | met in the model | 95.0 % of 200, Clopper-Pearson 91.0 to 97.6 % (`runs/detect-4.md`, commit 412729d) |
| at most 1e-3 false alarms a search | met in the model | bound 8.5e-4 at THRESHOLD 0x1AB0 (`runs/false-alarm-4.md`, commit 412729d) |
| RTL bit-exact with the model | met on short runs | fifteen testbench scenarios, 935 checks, 0 failed (commit a35fa89, and the CI dry run) |
| code phase exact to one sample, both sides of the prior (R1) | met on short runs | `r1_boundary` scenario; model unit tests `code_phase_*` (CI dry run) |
| every single upset in protected state masked | open | code RAM scrubbed (`scrub_code` scenario); control block not triplicated, result map and SRAMs not scrubbed, no upset campaign (`runs/tmr-1.md`) |
| 35 s a satellite | open | 336 passes and 17 confirmation runs fit by arithmetic (`doc/overview.rst`); no full-length run yet |
| whole design placed and routed in one run | met | seeds 1 and 3 routed, seed 2 did not, and seed 3 routed again in three CI dry runs (`runs/pnr-6.md`) |
| 75, 120, 50 and 40.92 MHz met on the full device | not met | seed 3: corr_clk 75.44, sram_clk 97.27 (fails), ctrl_clk 79.43, fe_clk 106.84 MHz; seed 1: corr_clk 74.74 and sram_clk 86.98 (both fail) (`runs/pnr-6.md`) |
| hold met | met on seeds 1 and 3 | no hold violation reported (`runs/pnr-6.md`) |
| every crossing listed, synchronized and bounded in the routed delays | met on seeds 1 and 3 | 677 crossings, 0 failures (`runs/pnr-6.md`) |
| SRAM controller arbitration model-checked | met | `make model`: 411,033 and 1,297,432 states, both pass (`runs/ooc-1.md`, commit 89d831d) |
| 90 % line coverage | met | 95.2 % of RTL lines (`runs/coverage-2.md`, RTL of commit a35fa89) |
| netlist smoke test | met on an earlier netlist | search_short, 30 checks pass on the netlist of commit e136f2f (`runs/netlist-1.md`) |
| no unknown control output after reset (Icarus) | met | `make fourstate` (`runs/netlist-1.md`, and in CI) |
| every port has its pin and I/O standard | met | 152 pins from `constraints/pins.csv`, checked by `make constraints` and against the netlist (CI dry run, 157 checks) |
| CI plants bugs and catches them | met | M1, M2, M3 and M5 caught, M4 equivalent (`tests/mutants.csv`, CI dry run) |
| CI packs the whole design | met | `make pack-ci` in `make ci`; seed 3 routed and packed in the CI dry runs of commits 1dca6e0, 366645f and 77b56fd (`runs/pnr-6.md`) |
| 280 lanes | not started | |

## Known issues

Each item is either a missed target, a check not yet written or a weakness found by reasoning.

1. sram_clk misses 120 MHz: 97.27 MHz on seed 3 and 86.98 MHz on seed 1, and 101.25, 72.48 and 99.92 MHz
   on the placements of seed 3 in the three CI dry runs (`runs/pnr-6.md`). On seeds 1 and 3 the
   worst path forms the capture word's 36-bit syndrome and parity straight from the capture FIFO's
   block RAM output, and SRAM B's replay address registers, spread along the right-hand pins, come
   next. Out of context the split subsystem reaches 166 to 183 MHz (`runs/ooc-1.md`), so the loss is
   in the block RAM output and the distance to the pins. corr_clk is met on seed 3 (75.44 MHz) but
   not on seed 1 (74.74 MHz). The release criterion (every clock on the committed seed and on one of
   three others, with no allow-fail option) is therefore not met, and CI routes with
   `--timing-allow-fail`.
2. Routing converges on some placements only: seed 2 of the committed netlist stopped with 680
   overused wires, most of them on the lanes' accumulator nets (`runs/pnr-6.md`), and the routes of
   runs 4 and 5 diverged. nextpnr's parallel refinement does not repeat its placement from the same
   netlist and seed (`runs/pnr-6.md`), so a routed seed is not reproducible; `make pack-ci` falls
   back to seed 1 when seed 3 does not route in 35 minutes, and fails when neither does. Seed 4 was
   not run, so four seeds have not been reported together.
3. Control logic is not triplicated. Only the PPS and reset synchronizers, the SRAM subsystem's
   sequencing registers and the front-end phase synchronizers have three voted copies. A first
   triplication with voted feedback grew each copy 2.5 times and did not place (`runs/tmr-1.md`),
   so the control block is one copy, the single-upset requirement is not met, and the placement
   check has no copies to check. The domain reset request registers and the command handshakes are
   single copies as well.
4. The result map and the SRAM capture are not scrubbed; their SECDED codes correct on read only.
   The code RAM is scrubbed (one word every 256 clocks) except the word under the replica port
   between passes, which is corrected on read and written back on a later walk.
5. The single-upset campaign and the full-length Verilator runs are not written. The netlist smoke
   test has run on the netlist of commit e136f2f, not on that of the sliced bin stores.
6. The 35 s a satellite is shown only by arithmetic. The per-pass overhead has not been measured in a
   committed run.
7. The SRAM directed tests that need SRAM scrubbing (`doc/sram_protocol.rst`) are not written. The
   capture after a pass abort is tested after a host abort, and the held write is reset by a PLL
   lock loss, because the host cannot time a domain reset to a few cycles.
8. The replica's chip edges fall on sample instants at f_h = 0 and move by one sample with the sign
   of f_h, so the correlation peak lies about 0.43 sample below or above the lane delay depending on
   the hypothesis sign. Reports stay within one sample (delay error rms 0.41 sample in
   `runs/detect-4.md`), but half of the margin is used at low SNR.
9. ctrl_clk comes from the same PLL as the other clocks and keeps running while the PLL is unlocked,
   so the control block's timing is not guaranteed during a lock loss; it is not reset then, to keep
   the capture status readable.
10. The code RAM and result map ECC counts made since the last status snapshot are lost when corr_clk
    is reset, although `doc/interface.rst` has the counters cleared only by a control-domain reset.
11. After a control-domain reset in the middle of the result map's clear, map reads can return
    entries of a partly cleared map until the next search clears it again.
12. The lanes cost about 112 LUT4s each (the shift-chain readout added about 11) and the control
    block about 4.2k LUT4 equivalents (`runs/ooc-1.md`), against the requirements' estimates of 90
    and 1.6k. The estimates are not targets; the design is neither padded nor cut toward them.
13. The official per-satellite G2 start states are not in the reference documents, so the model's
    tests and campaign use arbitrary non-zero states.
