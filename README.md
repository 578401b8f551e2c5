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
constraint check, the tests of the place-and-route report scripts, the ten
testbench scenarios, synthesis of the whole design with a check of its ports
against the pin table, and the planted-fault check. Place and route and packing
(`make pack`) are not in it yet, because the whole design does not route (see
Known issues). It needs yosys with `read_slang`, nextpnr-ecp5, ecppack,
Verilator 5, g++ and Python 3.

Release runs are outside CI:

| Command | What it runs |
|---|---|
| `make release` | unit tests, Murphi models, detection campaign, coverage, flow-script tests, and place and route on seeds 1 to 4 side by side, each with its summary and crossing check |
| `make pnr SEED=n` | place and route of one seed with its summary and crossing check |
| `make pack` | place and route of the committed seed and `ecppack` |
| `make detect` | noise-only statistics and the 200-satellite detection campaign at full size |
| `make model` | the Murphi models of the SRAM controller (needs the Debian package `rumur`) |
| `make coverage` | the ten scenarios with line coverage, failing under 90 % of RTL lines |

## Status

Figures name the run record in `runs/` or the commit they come from. The CI dry
run is `.ci/run` on a fresh clone of commit c9ef254 with an empty `HOME` and
`CI=true`: it passed in 10 min 33 s on this machine. Later commits change
documents only.

| Requirement or target | Status | Figure and source |
|---|---|---|
| 90 % of satellites detected at 22 dB-Hz | met in the model | 95.0 % of 200, Clopper-Pearson 91.0 to 97.6 % (`runs/detect-4.md`, commit 412729d) |
| at most 1e-3 false alarms a search | met in the model | bound 8.5e-4 at THRESHOLD 0x1AB0 (`runs/false-alarm-4.md`, commit 412729d) |
| RTL bit-exact with the model | met on short runs | ten testbench scenarios, 450 checks, 0 failed (CI dry run of commit c9ef254) |
| code phase exact to one sample, both sides of the prior (R1) | met on short runs | `r1_boundary` scenario; model unit tests `code_phase_*` |
| every single upset in protected state masked | open | triplication of the control block, scrubbing and the upset campaign are not built |
| 35 s a satellite | open | 336 passes and 17 confirmation runs fit by arithmetic (`doc/overview.rst`); no full-length run yet |
| 75, 120, 50 and 40.92 MHz met on the full device | open | two reloaded placements routed (`runs/pnr-3.md`): corr_clk 73.6 and 74.8 MHz, sram_clk 67.3 and 65.4 MHz (both fail), ctrl_clk 63.1 and 66.5 MHz, fe_clk 107.7 and 100.4 MHz |
| SRAM controller arbitration model-checked | met | `make model`: 411,033 and 662,484 states, both pass (commit 1ba8438) |
| 90 % line coverage | met | 92.9 % of RTL lines (`runs/coverage-1.md`, commit d221ab8) |
| every port has its pin and I/O standard | met | 152 pins from `constraints/pins.csv`, checked by `make constraints` and against the netlist |
| CI plants bugs and catches them | met | M1, M2, M3 and M5 caught, M4 equivalent (`tests/mutants.csv`, CI dry run of commit c9ef254) |
| CI packs the whole design | open | not in `make ci` while the design does not route; `make pack` runs it |
| 280 lanes | not started | |

## Known issues

Each item is either a missed target, a check not yet written or a weakness found by reasoning.

1. The whole design routes only from a reloaded placement: two placements routed completely with
   router2, but runs straight through still stall on a hotspot in the control block
   (`runs/pnr-1.md` to `runs/pnr-3.md`). corr_clk misses 75 MHz (best 74.8 MHz) and sram_clk misses
   120 MHz (best 67.3 MHz) on unregistered reset votes and long cross-chip paths. Hold, the routed
   crossing check, the placement picture and four seeds were not run, and `make ci` does not pack for
   the device, although the specification's CI list asks for it.
2. Control logic is not triplicated. Only the PPS and reset synchronizers, the SRAM controllers'
   sequencing registers and the front-end phase synchronizers have three voted copies. The control
   block is one copy, so the single-upset requirement is not met, and no placement region exists for
   copies.
3. No memory is scrubbed (SRAM capture, code RAM, result map). The SECDED codes correct on read only.
   The rules a scrubber must follow are in `doc/sram_protocol.rst`.
4. The single-upset campaign, the full-length Verilator runs, the netlist smoke test, the four-state
   Icarus run of the whole top level and place and route on four seeds are not written or not run.
5. The 35 s a satellite is shown only by arithmetic. The per-pass overhead has not been measured in a
   committed run.
6. The directed SRAM tests that the Murphi counterexamples call for (`doc/sram_protocol.rst`), a
   top-level test with disagreeing confirmation reruns (R3, R14, R18), a host abort test and a test of
   the watchdog's default 1000 ms timeout are not written.
7. The result map is not cleared when a search starts, and a pass that fails twice leaves its entry
   as it was, so an entry from an earlier search can read valid. The model clears all 512 entries.
8. The replica's chip edges fall on sample instants at f_h = 0 and move by one sample with the sign
   of f_h, so the correlation peak lies about 0.43 sample below or above the lane delay depending on
   the hypothesis sign. Reports stay within one sample (delay error rms 0.41 sample in
   `runs/detect-4.md`), but half of the margin is used at low SNR.
9. ctrl_clk comes from the same PLL as the other clocks and keeps running while the PLL is unlocked,
   so the control block's timing is not guaranteed during a lock loss; it is not reset then, to keep
   the capture status readable.
10. The code RAM and result map ECC counts made since the last status snapshot are lost when corr_clk
    is reset.
11. `sram_subsystem` reaches 155.1 MHz out of context at best (four seeds), short of the 160 MHz
    target for a 120 MHz clock.
12. The lanes cost about 112 LUT4s each (the shift-chain readout added about 11) and the control block about 4.9k LUT4 equivalents a copy,
    against the requirements' estimates of 90 and 1.6k. The estimates are not targets; the design is
    neither padded nor cut toward them.
13. The official per-satellite G2 start states are not in the reference documents, so the model's
    tests and campaign use arbitrary non-zero states.
