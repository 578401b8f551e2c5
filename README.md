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

`.ci/run` installs what is missing and runs this command with four jobs. It
runs Verilator lint, a parse of the specification, the model's unit tests and
self-check, the constraint check, the tests of the place-and-route report
scripts, the twenty-five testbench scenarios, the unit test of the on-chip
scrub engine (`make scrubber-test`), the unit test of the SRAM subsystem's
stop and scrub rows (`make stop-test`), the four-state Icarus run,
the asynchronous FIFO's own testbench in Icarus (`make fifo-test`),
synthesis of the whole design with a check of its ports against the pin table,
the protection class check of every flip-flop of the synthesized netlist
(`make seu-classes`), a sample of the single-upset campaign (`make
seu-sample`), place and route with packing by `ecppack` (`make pack-ci`), and
the planted-fault check. It needs yosys with `read_slang`, nextpnr-ecp5,
ecppack, Verilator 5, Icarus Verilog, g++ and Python 3.

`make pack-ci` routes the committed seed 1 with `--timing-allow-fail`: the clock
targets are a release check (`make pnr-release`), which run 39 meets on the
committed seed and two of three others with little margin (Known issues 1).
It places with `--placer static` on two threads, as `make pnr` and the release
runs do, which repeats its placement from one netlist and seed
(`runs/pnr-7.md`), so CI routes the placement that the release runs routed. The
check fails when the seed does not route within 90 minutes or `ecppack` fails.

`make seu-sample` draws 36 register bits and 360 RAM words with a printed seed
(`SEU_SEED` repeats a draw). It draws only from registers whose three copies
are built, because the single-copy control block fails every draw that reaches
it. `make seu` flips every protected bit and fails on the current RTL (Known
issues).

Release runs are outside CI:

| Command | What it runs |
|---|---|
| `make release` | unit tests, Murphi models, detection campaign, coverage, flow-script tests, the four-state run, the default watchdog timeout, the netlist smoke test, the whole upset campaign, the datapath upset sample, the full-length runs and `make pnr-release` |
| `make pnr-release` | place and route of the committed seed and seeds 1, 2 and 4 side by side with no allow-fail option, each with its summary, crossing check, triplication check and front-end input budget check, reported in one table; passes when the committed seed and one other meet every check |
| `make pnr SEED=n` | place and route of one seed (committed seed 1) with its summary, crossing check, triplication check and front-end input budget check, failing on a missed clock or a failed check |
| `make ooc TOP=module FREQ=mhz` | synthesis, placement and routing of one module alone, with fabric stand-ins for the I/O cells |
| `make pack` | place and route of the committed seed and `ecppack` |
| `make picture` | the placement picture of the committed seed |
| `make seu` | the whole single-upset campaign of the protected bits, twelve runs side by side |
| `make seu-datapath` | 200 datapath bits (`SEU_DATAPATH`) drawn across the lanes, accumulators, transforms, NCOs and the rest, each flipped in a run of its own, reported and not judged |
| `make full-length` | a whole capture and whole passes at full length (`make -j3`, about 2 hours) |
| `make detect` | noise-only statistics and the 200-satellite detection campaign at full size |
| `make model` | the Murphi models of the SRAM controller (needs the Debian package `rumur`) |
| `make coverage` | the testbench scenarios with line coverage, failing under 90 % of RTL lines |
| `make fourstate` | the four-state Icarus run of `acq_top` (also in CI) |
| `make netlist-sim` | the netlist smoke test (search_short on the synthesized netlist, over an hour) |
| `make watchdog-default` | the default 1000 ms watchdog timeout at the real tick (about an hour) |

## Status

Figures name the run record in `runs/` or the commit they come from. The CI dry
run is `.ci/run` on a fresh clone of commit 595d38e with an empty `HOME` and
`CI=true`: it passed in 22 min 23 s on this machine beside the datapath upset
sample (`runs/seu-15.md`), with the twenty-five scenarios under the bound link
send assertion, the SRAM subsystem unit test, the FIFO and scrub engine unit
tests, the upset sample (seed 1582084190, 36 register flips agreeing again
within 256 clocks and 360 RAM words), M2, M3, M5 and M7 caught, and the
committed seed 1 routed and packed with the figures of run 39 to the hundredth
of a MHz (corr_clk 91.38, ctrl_clk 73.48, sram_clk 128.55 and fe_clk 103.80
MHz). Commit 595d38e has the RTL of run 39 (commit 557225a); the commits
between them move the nextpnr scripts' container helpers into one module and
change documents and run records. The dry runs of commits e3297f6 (25 min 35 s
alone), 34ede3a (23 min 38 s alone) and 4873039 (29 min 22 s beside the
release runs) passed before it. The commits after 595d38e change the README
and run records only; the dry run of commit 7327e82, the last of them to
change a run record, passed in 21 min 9 s alone with the same clocks, scenarios
and mutants (upset sample seed 975916634, 36 flips agreeing again), and
`make docs` was rerun on the README commits after it.

| Requirement or target | Status | Figure and source |
|---|---|---|
| 90 % of satellites detected at 22 dB-Hz | met in the model | 95.0 % of 200, Clopper-Pearson 91.0 to 97.6 % (`runs/detect-7.md`, the model of commit 472c2d7; the same rate in `runs/detect-4.md` and `runs/detect-6.md` on earlier models) |
| at most 1e-3 false alarms a search | met in the model | bound 8.7e-4 at THRESHOLD 0x1AB0 (`runs/false-alarm-5.md`, the model of commit 472c2d7; 8.5e-4 in `runs/false-alarm-4.md` on commit 412729d) |
| RTL bit-exact with the model | met on short runs | twenty-five testbench scenarios, 0 failed (`make sim` on commit 557225a and the CI dry run) |
| `CAPTURE_COUNT` gives the words written when a capture ends early | met in the scenarios | an sram_clk reset swept in 57 ns steps across a capture write's grant: `CAPTURE_COUNT` equals the writes seen at the SRAM models in 6 of 6 trials, and the capture reads done 0.881 to 0.898 us after the reset frame (`sram_reset_count`, `runs/capture-count-1.md`, the RTL of commit 557225a); on the RTL of commit 7a36f97 it read one word short in 2 of 6 trials and ended after 82.2 us. Known issues 32 |
| SRAM subsystem unit test of the stop and scrub rows | met | the four stop rows, the three scrub rows and `sram_reset_held_write` of `doc/sram_protocol.rst` pass in `make stop-test`, 251 checks; 18 broken copies of the subsystem each fail at least one row (`runs/sram-stop-1.md`, CI dry run) |
| unit tests of the asynchronous FIFO and the on-chip scrub engine | met | `make fifo-test` (seven FIFOs, seed 1, and the one-sided reset test with one synchronizer copy a clock late or early, seeds 1 to 3) and `make scrubber-test` (seeds 1 to 3, the functional read and write addresses drawn apart since commit 0b5039a) pass (CI dry run); each fails on broken copies of its unit, and the FIFO benches fail with the crossing lag and reset behaviour of the FIFO before commit e8f82ab |
| code phase exact to one sample | met in the model | whole 200-satellite campaign at 22 dB-Hz: every detected satellite reported within 0.907 sample, 0 of 190 reports more than one sample off, mean error 0.030 and -0.004 sample for f_h at or below -100 Hz and from 100 Hz; 0.576 sample at most in the reduced campaign near f_h = 0 at 45 dB-Hz (`runs/detect-7.md`, the model of commit 472c2d7, `RESULT_DELAY` in 1/16 sample). The RTL's report is bit-exact with the model in the scenarios, 0.19 to 0.44 sample from the synthesized delay (`make sim` on commit dc8d466; the scenarios pass bit-exact on commit 557225a). Known issues 7 |
| every single upset in protected state masked | not met | SRAMs, code RAM and result map scrubbed; FIFO pointers and flags, PPS, reset and lock synchronizers, reset requests, the reset sources and their copies beside each unit, SRAM and corr_clk sequencing, the eight control links and the corr_back pass state triplicated; control block one copy. Whole campaign of every register bit with three copies built on the RTL of commit 557225a: 32 runs, 0 failed, 12,768 register bits all agreeing again within 256 clocks, 61,080 RAM words; the control block, SRAM I/O registers and front-end input cells are single copies (`runs/seu-14.md`). CI's sample passes (CI dry run). The datapath sample of 200 bits changed the report once, in a listed case, on the RTL of commit 557225a (`runs/seu-15.md`, as in `runs/seu-12.md` on commit 3ed1a8f) |
| SRAM scrub walk of the whole capture | met | 1.118 s by arithmetic (`doc/sram_protocol.rst`); 80.53 us for a 301-word capture measured in `sram_scrub`, equal to its arithmetic |
| 35 s a satellite | met by measured figures, not bounded by a timer | pass 97.8671 ms, 300.000 Msps, 4,194,304 reads a pass, 2.6 to 2.9 us between passes; 336 passes and 17 confirmation runs take 34.55 s (`runs/full-6.md`, the RTL of run 24 at commit 5946091; the same pass figures on the RTL of commit 557225a in `runs/release-4.md`) |
| whole capture at full length | met | 4,194,304 words, last write 1.435002 s after the PPS edge, 0 words differing from the model, and its search pass (`runs/release-4.md`, the RTL of commit 557225a; `runs/release-3.md` and `runs/full-6.md` on earlier RTL) |
| whole design placed and routed | met | all four release seeds routed, 53,454 LUT4 (63.9 %), 47,056 flip-flops, 108 DP16KD (`runs/pnr-39.md`, the RTL of commit 557225a); CI routes the committed seed 1 (CI dry run) |
| 75, 120, 50 and 40.92 MHz met on the full device | met on the committed seed and two of three others, with little margin | run 39 (`runs/pnr-39.md`, the RTL of commit 557225a, this revision's): committed seed 1 sram_clk 128.55 and corr_clk 91.38 MHz, seed 2 127.29 and 84.86, seed 4 126.01 and 80.19; seed 3 misses sram_clk at 119.15 MHz; ctrl_clk 62.44 to 73.48 and fe_clk 103.80 to 114.82 MHz. The committed seed became 1 after this run (seed 3 before). The out-of-context aim of a third above each clock is not met (Known issues 1) |
| repeatable committed seed | met | `--placer static`, used by `make pnr`, the release runs and CI, gave identical logs in two runs of one seed through placement and router iteration 8 (`runs/pnr-7.md`); `make release` on a clean clone of commit 3ed1a8f repeated run 35's four seeds with the same wire lengths and clocks to the hundredth of a MHz (`runs/release-2.md`); CI's routes of seed 3 repeated runs 35 and 37, and CI's route of the committed seed 1 of commit 4873039 gave run 39's four clocks to the hundredth of a MHz (CI dry run) |
| hold met | met on all four seeds | no hold violation reported (`runs/pnr-39.md`) |
| every crossing listed, synchronized and bounded in the routed delays | met on all four seeds | 2,040 crossings, 0 failures (`runs/pnr-39.md`) |
| triplicated copies kept apart and placed in their regions | met for what is triplicated | 749 local triplicated registers, 13,050 flip-flops in all copies, none merged; the control block has one copy in one region (`runs/pnr-39.md`) |
| each external interface has a timing budget, its assumed figures marked | met, with assumed routes and clock network | SRAM I/O, front-end input and SPI budgets in `doc/clocks_resets.rst`, every margin positive. The front-end inputs are sampled on the falling edge of fe_clk in their I/O cells, and `make pnr` checks their margins on each routed seed: setup 4.595 ns and hold 7.088 ns on all four seeds of run 39 (`runs/pnr-39.md`, `runs/fe-budget-1.md`); before, rising-edge capture had -3.91 ns of hold. SPI margins at 5 MHz 23.0 ns (SCK low) and 77.1 ns (SCK high), derived; `spi_timing` checks the ctrl_clk part of each host limit (`make sim` on commit 557225a). Known issues 30 and 31 |
| SRAM controller arbitration model-checked | met for the models | `make model` on commit 790fa78: the message model 411,033 states, the pipeline model 1,630,972 states and its stop configuration 551,431 states, all passing within 5 minutes each (`runs/model-1.md`); the stop configuration found three command orders, one accepted and two ruled out by the command timing (known issues 24 and 25); the larger configurations pass by hand (`runs/model-1.md`); planted faults fail as listed in `doc/sram_protocol.rst` |
| 90 % line coverage | met | 96.9 % of RTL lines (2,706 of 2,794) over the twenty-five scenarios (`runs/release-4.md`, the RTL of commit 557225a) |
| netlist smoke test | met | search_short, 31 checks pass on the synthesized netlist of the RTL of commit 557225a, the one placed in run 39 (`runs/release-4.md`) |
| no unknown control output after reset (Icarus) | met | `make fourstate` (CI dry run) |
| every port has its pin and I/O standard | met | 152 pins from `constraints/pins.csv`, checked by `make constraints` and against the netlist (CI dry run, 157 checks) |
| CI plants bugs and catches them | met | M2, M3, M5 and M7 caught (M7's row follows its line of `snapshot_link`, rewritten for the link's reset in commit 36ea92e), M4 equivalent; M1's line was rewritten by the status link change and M1 is marked stale, and M6 drew a nonblocking assignment and is marked invalid (`tests/mutants.csv`, CI dry run); since commit e1e7b54 the drawer leaves out the `<=` of an assignment, checked in `make flow-test` |
| CI packs the whole design | met | `make pack-ci` in `make ci` (CI dry run) |
| 280 lanes | not started | |

## Known issues

Each item is either a missed target, a check not yet written or a weakness found by reasoning.

1. Every clock is met on the committed seed 1 and on seeds 2 and 4 of run 39 (`runs/pnr-39.md`, the RTL
   of commit 557225a), so `make pnr-release` passes, with little margin: sram_clk 128.55, 127.29 and
   126.01 MHz and corr_clk 91.38, 84.86 and 80.19 MHz. Seed 3, the committed seed until run 39, misses
   sram_clk at 119.15 MHz on the replay state (known issue 21), and seed 1 was made the committed seed
   after that run because it meets every clock with the largest least margin. Run 38, with the word
   counts on the counter reset, met every clock on seed 2 only (`runs/pnr-38.md`), and run 37 on seeds
   3, 1 and 4 of the RTL before this revision (`runs/pnr-37.md`). The out-of-context aim of about a
   third above each clock is met by every corr_clk unit (`corr_back` 101.19 to 105.61 MHz at 100,
   `runs/ooc-8.md`, on commit dc8d466, whose corr_clk units are those of run 39) and by the control
   block on every seed run (77.91 and 78.76 MHz at 67, `runs/ooc-9.md`, the RTL of run 39), but not by
   the SRAM subsystem (129.13 to 151.75 MHz at 160, `runs/ooc-9.md`; 137.06 to 152.91 MHz on commit
   dc8d466, `runs/ooc-8.md`) or an SRAM side (153.35 to 172.09 MHz, two of three seeds below 160,
   `runs/ooc-8.md`, whose `sram_side` is that of run 39). The worst paths
   left are control paths with 3 to 6 LUTs whose routing takes 6.5 to 12 ns: the replay state behind
   the replay FIFOs' in-reset votes, side B's write enable into its output cell, side B's scrub
   request against its capture slot, the fetched capture word into its parity tree, and corr_clk reset
   votes into distant enables. A change elsewhere moves the placement and can take the margin back, as
   the code-phase change did in run 36, the word count reset in run 38 and the held candidate in run 33
   (`runs/pnr-33.md`, met on no seed). Run 37 registered each SRAM side's zero syndrome.
   Run 34 registered each domain's reset source in three copies and run 35 formed the
   capture FIFO's empty flag ahead and gave the result map its own reset copies (`runs/pnr-34.md`,
   `runs/pnr-35.md`). Earlier attempts, each recorded in runs/: reset copies beside each unit (run
   9), registered scrub and FIFO flags (runs 10 and 11), requests formed ahead (runs 13 to 16),
   copies of the links and unit registers (runs 16 and 19), voted SRAM issue registers (run 18),
   router2's timing-driven rip-up (`runs/pnr-17.md`), staged commands (run 20), regions for each SRAM
   side (`runs/pnr-21.md`), the depth work of runs 23 and 24, block RAM sites bound beside the SRAM
   logic (runs 26 and 27), registered FIFO in-reset levels (run 25, reverted), a region for the
   status link (run 28), counter reset copies (run 29, reverted), replay B's block RAM beside its
   pins (run 30), and the status links' counts and payload and side B's output enable registered a
   clock ahead (runs 31 and 32). CI routes with `--timing-allow-fail`.
2. The control block is one copy. Three triplications have missed its size and clock: voted feedback on
   every register (`runs/tmr-1.md`), clock enables with a refresh from the vote every 128 clocks
   (`runs/tmr-2.md`), and the wide state kept in distributed RAM rewritten from the vote by a walk
   (`runs/tmr-3.md`). The best, the third, is 1.70 times the single block a copy and routes at 44.73 MHz
   out of context without regions against the 50 MHz of ctrl_clk, and its regions did not route. What
   limits it is the sequencer's arithmetic behind voted state that crosses between regions. The
   single-upset requirement is therefore not met, and `make seu` fails on every draw that reaches the
   control block. The command, status, report and map links have three copies on both sides
   (`runs/seu-7.md`).
3. The whole single-upset campaign of record flips only the registers whose three copies are built,
   because every run that holds a flip of a single copy fails (known issue 2, `runs/seu-4.md`). With
   every such register bit and every protected RAM word flipped it passed with no failed run on the
   RTL of commit 557225a (`runs/seu-14.md`: 12,768 register bits and 61,080 RAM words), as on commits
   dc8d466, 3ed1a8f and b839efe before (`runs/seu-13.md`, `runs/seu-12.md`, `runs/seu-9.md`); the protected bits left out are the control block, the SRAM
   address, control and I/O-cell registers and the front-end input cells. `make release` runs it
   without `--with-copies`, which fails, as expected, on the runs that hold flips of single copies (41
   of 65 in `runs/release-1.md`; on the RTL of run 35 it was stopped after its first failures,
   `runs/release-2.md`). The datapath sample (`make seu-datapath`) has a testbench of its own that
   reaches the lanes, accumulators, transforms and NCOs by hierarchical name; 200 bits changed the
   report in seven runs, one a listed case and six a fault of the confirmation rule
   (`runs/seu-10.md`), and with the held candidate in one run, the listed case (`runs/seu-11.md`,
   `runs/seu-12.md` and, on the RTL of commit 557225a, `runs/seu-15.md`, the same seed). The protected-bit count (16,238 on the RTL of run 35) includes 96
   bits of the control block's `read_group` that do not exist, because yosys widens its 5 words to 8
   in the netlist that names the registers, and the testbench does not find them
   (`runs/release-1.md`, `runs/release-2.md`); the count check passes because both sides come from
   that netlist. `controller.owner` is listed under its port name `port_b.owner`.
4. The SRAM I/O-cell registers and the fabric registers that load the address and control I/O cells
   are single copies in the class `io_register`, with the effect of one upset bounded in
   `doc/protection.rst` (at most two capture words). The campaign flips them like triplicated
   registers, so they fail it. Voted copies of the fabric registers cost sram_clk 83 to 88 MHz
   (`runs/ooc-4.md`, `runs/pnr-18.md`); the write and read stages are triplicated.
5. The search has no 35 s timer. Confirmation is bounded by a count of 17 runs, and a pass repeated
   after its 110 ms time limit is not counted, so a search with 17 confirmation runs passes 35 s after
   five time-limit expiries (`doc/pass_structure.rst`).
6. The full-length runs make one capture and at most three passes each; a whole search of 336 passes
   and its confirmation runs is not simulated, and its 35 s is arithmetic from the measured pass time
   and overhead (`runs/full-6.md`, 0.258 to 0.270 ms simulated a wall second, so a whole search would
   take about 36 hours).
7. `RESULT_DELAY` is in units of 1/16 sample since commit 472c2d7 (whole samples before), and the code
   NCO starts a quarter chip late, so every lane tests delay `B + j - 1/2` at every Doppler
   (`doc/datapath.rst`, Replica and Reported code phase). A host written for whole samples must divide
   the register by 16. With whole-sample reports, 2 of 192 reports lay 1.0 to 1.1 samples off
   (`runs/detect-6.md`) and one near `f_h = 0` 1.242 samples off (`runs/detect-5.md`); in
   `runs/detect-7.md` none lies more than 0.907 sample off. The campaigns hold only five satellites
   with `|f_h|` below 100 Hz, too few to bound the error there on their own; the unit test
   `code_phase_sample_fractions` checks `f_h = 0` exactly and 3,500 Hz either side at four sample
   fractions (within 0.5625 sample; on a scratch copy of the model with the old definitions 3 of its 24
   cases were 0.75 sample off). The code-phase unit tests of
   two-block passes bound each case's error by 0.72 to 1.03 samples, because two blocks sweep the chip
   edges too little to average them; the errors seen are 0.06 to 0.56 sample. The one-sample bound is
   measured in the model; the RTL's reports are checked bit-exact against it, and within one sample of
   the synthesized delay, in the scenarios only.
8. No placer keeps every cell inside its region on its own; `scripts/floorplan.py` moves strays back
   before routing (`runs/pnr-7.md`). Heap cannot legalise the control block's region or the lane
   regions, so the repeatable static placer is used everywhere (`runs/pnr-8.md`). The floorplan of the lanes and the back end
   (`constraints/floorplan.csv`) is not used, and regions for the SRAM sides did not legalise with
   the static placer (`runs/pnr-21.md`), so only the control block has a region of logic cells. The
   three FIFO block RAMs are bound to single sites before placement (`constraints/ram_regions.csv`),
   because a region alone let the placer move one of them out on two of four seeds (`runs/pnr-26.md`);
   the sites are those that seed 1 chose in run 26, not derived otherwise.
9. A capture write that drops an SRAM scrub write-back cannot be produced at the top level, because the
   first capture write always comes after the write-back of a read granted in the capture's first two
   cycles; the unit test of the SRAM subsystem produces it (`sram_scrub_vs_capture_start`,
   `runs/sram-stop-1.md`), and the Murphi models check it. The pipeline model now
   follows the RTL's registered commands, finished flag and scrub requests (commit 879ab23), but still
   leaves out the scrub pacing and the walk, so it lets a scrub read be granted two cycles earlier than
   the RTL does (from c + 9 after a capture instead of c + 11). The message model is unchanged since
   commit 8431fbd and has no stop. The pipeline model has the stop in a configuration of its own
   (commit f7e56f8, `runs/model-1.md`), but a stop together with a reset runs only by hand (14,584,903
   states, 1,475 s), as do the larger configurations (`runs/model-1.md`) and the passing settle fault.
10. Code RAM and result map ECC counts made shortly before a PLL lock loss can be lost, because lock loss
    clears the corr_clk counters as a board reset does (`doc/interface.rst`).
11. ctrl_clk comes from the same PLL as the other clocks and keeps running while the PLL is unlocked, so
    the control block's timing is not guaranteed during a lock loss; it is not reset then, to keep the
    capture status readable. The SRAM ECC counters, the capture's word counts and the SRAM status link
    likewise keep running through a lock loss, so that a capture ended by it reports the words written
    (`doc/clocks_resets.rst`, Clock crossings and Resets), and their values made while the PLL is
    unlocked rest on the same clock.
12. The lanes cost about 112 LUT4s each and the control block about 4.2k LUT4 equivalents
    (`runs/ooc-1.md`), against the requirements' estimates of 90 and 1.6k. The estimates are not
    targets; the design is neither padded nor cut toward them.
13. The official per-satellite G2 start states are not in the reference documents, so the model's tests
    and campaign use arbitrary non-zero states.
14. Repeated code: `reset_copies` repeats `voted_register`'s copies and vote, `event_link`,
    `snapshot_link` and `command_port` write out their copies and votes where `voted_register` could
    serve, `voted_sync` writes out three chains where three `sync_bit` instances could serve, and the
    drain and scan states of corr_back's next-state block repeat their front-error branch. Commits
    1c1f588 to 8867956 fold all four, each module proved equal to its previous version, but the folded
    netlist placed differently and missed corr_clk on every routed seed (`runs/pnr-22.md`), so commit
    7f1af17 restores the written-out forms. Runs 23 and 24 changed the netlist without them, so the
    folds are still only in the history. Also repeated: the SRAM subsystem's fetch and each side's ECC counters, the
    Makefile's Verilator testbench rules (one flag each) and its netlist and target rules of the upset campaign and the datapath sample, the testbench's probes of the two SRAM sides,
    the FIFO testbench's flip tasks of the write and read sides, which name different registers in each
    copy, the FIFO reset testbench's clocks, traffic and random streams against the FIFO testbench's,
    and the FIFO's write and read sides' delayed clear and flag selection (`duplicates`). Not folded
    either: the SRAM stop bench's three command-strobe tasks (`send_capture`, `send_replay`,
    `send_stop`, which drive different signals), same-shape lines in the model's confirmation unit
    tests and the testbench's worked-out confirmation (`duplicates --change --base a4f2c30`), and the
    power-up blocks of the reset source copies against those of the FIFO and the command port
    (`duplicates --change --base 0e033ff`).
15. A flip of a scrub engine's state, word, syndrome or parity register (classed datapath) can make the engine
    count a decode that no upset caused, or write a word back with one bit flipped, which the next read
    or scrub corrects, and a flip of an SRAM controller's read data register is counted as a correction;
    the ECC counters are then one off (`doc/protection.rst`). The campaign saw the counts change for
    flips of the code RAM and result map scrubbers' flags and of SRAM B's read data (`runs/seu-3.md`,
    `runs/seu-4.md`, `runs/seu-5.md`), and for the code RAM scrubber's state (`runs/seu-8.md`,
    `runs/seu-9.md`) and the code RAM's read decoder flags in `replica_source` (`runs/seu-10.md`).
16. CI took 21 min 9 s, 25 min 35 s and 23 min 38 s on this machine alone (CI dry runs of commits
    7327e82, e3297f6 and 34ede3a), 22 min 23 s beside the datapath upset sample (commit 595d38e) and
    29 min 22 s beside the release runs (commit 4873039), against its aim of twenty, most of it the
    static placement and routing of the committed seed in `make pack-ci`, which runs beside the scenarios
    and the upset sample.
17. A one-sided FIFO reset is safe for any synchronizer copy a clock early or late, with no clock of
    margin left in the worst case (the handshake a clock early and the Gray bits a clock late); a copy
    two clocks late is not covered (`doc/clocks_resets.rst`). The FIFO tests assume the crossing
    latency in one constant (five clocks since commit e8f82ab), and the older FIFO testbench excuses the write side's
    level until the write side itself is in reset, so a level error after a read-side reset is caught
    only by the newer test.
18. The links' source copies take the sender's request only while the link is not busy. An assertion bound
    to every `cdc_handshake` (`tb/link_send_check.sv`) checks that no send meets a busy link outside the
    source reset, and it held for 4,442,856 sends over the twenty-three scenarios (`runs/assertions-3.md`).
    The scenarios give the command senders (`link_sender`) no chance to break it, because they meet a busy
    link only when a command starts within a few clocks of a lost send or a control reset: a copy of
    `link_sender` that sends without waiting passed four reset scenarios. Icarus cannot compile the bound
    assertion, so the four-state run goes without it. The campaign watches only the flipped register, so a flip of a
    synchronizer's first stage counts as agreed after one clock while its value takes one more clock
    to leave the second stage, masked by the vote meanwhile.
19. The floorplan script and the triplication check leave cells at a pin out of every region, but no
    flow-test input holds a pin cell under a region's prefix, so this rule is not tested; no region
    of `constraints/regions.csv` covers a pin cell today.
20. The SRAM subsystem registers its capture, replay and stop commands once more (commit 4e5bf51), so each
    acts a cycle later. The command port's tag echo still follows the capture count into the status,
    but with no cycle to spare; only the scenarios check it.
21. One sram_clk register keeps 6 LUT levels in the full netlist (the replay state,
    `sram.replaying_register`, the path on which seed 3 of run 39 misses sram_clk), and the capture read enable and fetch counter, which had 7 with the
    capture FIFO's in-reset and empty votes in front, have 5 since the FIFO forms its empty flag
    ahead (`make depth` on the netlist of run 35). corr_clk keeps cones of 7 and 8 levels in the peak
    search, the replica source, the replay merge's held word and the pass timer (`runs/ooc-5.md`,
    `runs/ooc-6.md`), and 8.0 in the result map's port entry on the netlist of run 35.
22. `doc/protection_classes.csv` classes the replay merge's bookkeeping copies as datapath through
    `merge.**`, while `doc/protection.rst` lists them as triplicated, so the campaign flips them only as
    datapath bits. The merge's registered word-count tests (`capture_one`, `capture_none`, commit
    d0fcd31) are single copies in the same class, loaded every clock; a flip in the clock before a pass
    start could end that pass's replay at the wrong word, and no test covers it.
23. The figures of the status table come from the RTL of commit 557225a (run 39 and runs seu-14 and
    release-4, made on working trees of that commit, and the datapath upset sample seu-15 and the CI
    dry runs, made on fresh clones of commits 595d38e and 7327e82, whose RTL is the same), from the model of commit
    472c2d7 (detect-7 and false-alarm-5), or from the earlier runs that the table names: the
    out-of-context runs of `runs/ooc-8.md` (commit dc8d466; the SRAM subsystem and the control block
    again in `runs/ooc-9.md` on the RTL of commit 557225a), the 35 s arithmetic of
    `runs/full-6.md`, whose pass figures release-4 repeated, and the Murphi models
    (`runs/model-1.md`). Run 25 (`runs/pnr-25.md`) registered the replay FIFOs' in-reset levels and
    the status links' increments, lowered sram_clk on every routed seed and was reverted, so its two
    assertions (`runs/assertions-2.md`) are not in the design. Run 29's counter reset copies were
    reverted too; run 34's counter source copies differ from them in driving reset copy units beside
    the counters from three registered sources.
24. After a stop, a scrub read can be granted two cycles after a capture write to its word and sample
    the word as the write lands. If the SRAM returned the old word with a flipped bit, the corrected old
    word would be written back over the capture word. `doc/sram_protocol.rst` (Stop) accepts this,
    because a stopped capture never sets capture-valid and the next complete capture rewrites its range,
    but it is an exception to the rule that a scrub write-back never overtakes a functional write. The
    testbench's SRAM model forwards its pending write, so no top-level test can show the write-back;
    `sram_stop_scrub_landing` in `make stop-test` shows both outcomes, with the forwarding cleared in
    one run (`runs/sram-stop-1.md`).
    The capture-write register's comparison with the walk position of the cycle before, once listed here,
    cannot differ from the read's address, because the write-to-read gap keeps every capture write out of
    the cycle before a scrub read grant (pipeline model with the stop, `runs/model-1.md`).
25. The pipeline model with the stop found two command orders that the RTL gets wrong, both kept out by
    the command timing rather than by the SRAM subsystem (`doc/sram_protocol.rst`, Stop): a stop that
    acts in the cycle in which a held capture command begins is lost, and a capture command within two
    cycles after a stop completes one word short. The command link takes more than ten sram_clk cycles a
    command and the sequencer sends a capture only while no search runs, which rules out both, but
    this is argued from the control block, not proven. The unit test of the SRAM subsystem
    (`make stop-test`) drives the command inputs to the cycle and runs the four stop rows, which pass,
    the first order among them as the specified precedence of the begin; the second order is not run.
    Some of its checks were not seen to fail on any broken copy (`runs/sram-stop-1.md`).
26. Each SRAM side's `capture_register` (`capture_seen`) is read only by a simulation assertion, so its
    three flip-flops stay in the netlist with no load.
27. The record of coverage run 5 (`runs/coverage-5.md`, commit 2eae5ef) was removed by the revert in
    commit 900a3cd and is kept only in the history (commit 9568887).
28. The held candidate (`doc/pass_structure.rst`, Confirmation, design review R19) removes the fault of
    `runs/seu-10.md`, in which an upset lifting a pass over the strongest pass made the search report
    it. A reading of the changed rule against the plan alone left two points open: a second held
    candidate replaces the first even when the first ranks higher (two upsets), and holding a
    candidate sets no status bit, so the host sees it only as one more candidate tried. An upset that
    lowers the strongest pass below another pass above threshold still changes the report
    (`doc/protection.rst`). Coverage, the netlist smoke test, the full-length runs and the whole upset
    campaign were rerun on the RTL of run 35, which holds this rule (`runs/release-2.md`,
    `runs/seu-12.md`), and on those of runs 37 and 39 (`runs/release-3.md`, `runs/seu-13.md`, `runs/release-4.md`, `runs/seu-14.md`); detection is the model's, whose runs without an upset take the same path
    through confirmation.
29. The sram_directed stall checks wanted a stalled replay FIFO at exactly 510 words. After run 34
    moved the reset by one clock, side B reached 509: 5 reads followed the last level at
    `CREDIT_LEVEL` instead of 6, depending on the phase of the reader's last take against the
    every-other-cycle requests (`runs/pnr-34.md`). The specification's bound is the words in the
    FIFO plus the reads in flight at most 510, which a separate check keeps. The stall checks now
    want the fill past `CREDIT_LEVEL` and at most 510, and the expected outcome of
    `sram_replay_credit_pass_end` in `doc/sram_protocol.rst` says the same; an exact fill to the bound
    is no longer checked. The changed check fails with `CREDIT_LEVEL` one higher and 12 lower.
30. The front-end input budget (`doc/clocks_resets.rst`) takes the delay of the clock network from
    fe_clk's DCC to the input cells as an assumed 0 to 4.0 ns, because the Trellis database holds no
    delay for the clock network and I/O cell wires and nextpnr gives each of their pips a default of
    0.05 ns. The front end's clock to output, the fe_clk duty cycle and the board's length mismatch are
    assumed too, since no front-end part is named. nextpnr times the half-period path from the
    falling-edge input registers into the fabric against the whole period, because its analysis does
    not see the I/O cell's clock inverter; `scripts/check_fe_budget.py` bounds it by the low time
    instead and does not compute its hold margin. The PPS sample lies 0 to 1 input sample after the
    PPS edge at the pin, and that part is not compensated in the reported code phase.
31. The SPI budget (`doc/clocks_resets.rst`) assumes the routes between the SPI pins and their fabric
    flip-flops (0.5 to 3.0 ns each) and the host's setup time, because no check reads them from a
    routed run; `miso` leaves from a fabric flip-flop, not an I/O cell register. The `spi_timing`
    scenario checks the ctrl_clk part of each limit, since the testbench pins have no pad or route
    delay, and only port A; a `cs_n` gap 0.5 ns short of the limit was not seen to fail in 16 ctrl_clk
    phases, because the window that misses a level is that narrow.
32. A capture ended by a reset of the sram_clk domain takes its count from a status snapshot sent in
    the reset. If sram_clk has stopped, none comes, and the capture ends after `SETTLE_TIME` (81.9 us)
    with the count of the last snapshot before the reset, which can leave out the last words written.
    A capture command dropped by an sram_clk domain held in reset likewise ends only after
    `SETTLE_TIME`. `sram_reset_count` covers six reset phases 57 ns apart in one capture setting, and
    only in the RTL simulation, because it dates the grants by hierarchical name.
