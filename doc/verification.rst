Verification
============

The design is checked against the C++ model, which computes every integer of
:doc:`datapath` and every register of :doc:`interface`. The top-level
testbench runs ``acq_top`` in Verilator with the model linked through DPI. It
contains behavioural pipelined SRAMs with bit-flip injection, a front-end model
with a drifting 40.92 MHz clock that can be stopped, a PLL stand-in with period
drift and lock loss, and an SPI host for ports A and B.

Each scenario is a separate run selected by a plusarg and checks itself against
the model. It ends with a line of the form ``tb: 12 passed, 0 failed`` and
exits non-zero on any failure. A run that crashes, times out, or ends without
that line has failed.

Continuous integration
----------------------

``make ci`` runs the checks below and aims at twenty minutes.

==================  ===================  ====================================================  ================
Check               Target               Fails when                                            Status
==================  ===================  ====================================================  ================
lint                ``make lint``        Verilator lint of the whole design reports a          exists
                                         warning of a class not waived in the Makefile
model unit tests    ``make model-test``  one of the 58 unit tests finds a stage of the model   exists
                                         differing from a value worked out from the
                                         specification, or the model's self-check fails
constraint check    ``make               the constraint file differs from the one generated    exists
                    constraints``        from the pin and clock tables, or a pin, bank, I/O
                                         type or frequency disagrees with them
testbench           ``make sim``         any scenario below fails                              exists
synthesis           ``make synth``       yosys fails, or the netlist's ports disagree with     exists
                                         the pin table
place, route, pack  ``make pack``        nextpnr or ecppack fails on the committed seed        not in CI yet
planted bugs        ``make mutants``     a bug planted in a copy of the design, the            exists
                                         constraints or the flow settings is not caught
==================  ===================  ====================================================  ================

Place and route is not part of ``make ci`` while the whole design does not
route (``runs/pnr-1.md``). The specification chapters are parsed by
``scripts/check_docs.py`` in CI, which fails on any docutils message and on a
missing ``:doc:`` target.

The planted bugs are listed in ``tests/mutants.csv``, which
``scripts/mutate.py`` draws from a fixed list of operators. The table is
committed before any run and only gains rows. At least three bugs are planted,
one of them in the constraints or the flow settings.

Testbench scenarios
-------------------

Every scenario uses a shortened capture and search and compares its results
with the model.

==================  ==============================================================================  ================
Scenario            Checks                                                                          Status
==================  ==============================================================================  ================
capture_short       Every SRAM word of a shortened capture with a strong satellite equals the       exists
                    model's capture word.
search_short        With 2 blocks a pass, two windows and one or two hypotheses, every result map   exists
                    entry and every ``RESULT_*`` register equal the model.
r1_boundary         A satellite arriving 614 samples before ``PRED_DELAY``, across the              exists
                    secondary-code boundary, is detected at the right delay.
stalls              With sram_clk slowed so that the replay FIFOs run dry during a pass, the        exists
                    results equal the model.
ecc                 Single-bit flips in SRAM words leave the results unchanged and the corrected    exists
                    counts equal the flips. A double flip is counted as uncorrectable, and the
                    results equal the model given the same flip.
spi_errors          Frames with a bad CRC, an unknown command or a wrong length change nothing      exists
                    and set the status bits and ``SPI_ERRORS``. The other port's writes are
                    dropped and its reads return the not-owner status.
fe_clock_loss       A front-end clock stop over 2 us in mid-capture ends the capture with its       exists
                    status and count. A clock started after reset works. A 1 us gap marks the
                    capture irregular.
resets              Each domain is reset alone during a capture and during a pass, followed by an   exists
                    SPI access and a new command as soon as the reset ends. Capture-valid follows
                    its rules, and a PLL lock loss in mid-capture aborts the capture.
drift               With every clock swept by 100 ppm either way during a capture and a search,     exists
                    the results equal the model.
watchdog            Ownership passes from port A to port B when the watchdog expires, with          exists
                    ``irq_b`` raised, and back to port A at the next expiry.
SRAM directed       The directed tests of :doc:`sram_protocol`.                                     not yet written
tests
disagreeing         Reruns that differ from their original at the top level, with each outcome of   not yet written
reruns              the confirmation table of :doc:`pass_structure`.
watchdog default    Ownership passes after the default timeout of 1000 ms.                          not yet written
==================  ==============================================================================  ================

The watchdog scenario shortens the millisecond tick through a parameter of the
control block, so that a timeout takes microseconds of simulated time.

Release runs
------------

A release needs the runs below from a clean checkout, outside CI. Each run that
decides something, failed ones too, is recorded in ``runs/`` with the tools'
figures.

==============================  ==================================================================  ===================
Run                             Passes when                                                         Status
==============================  ==================================================================  ===================
full-length simulation          A full capture and full passes in Verilator show the replay rate    not yet written
                                of 300 Msps and at most 1 ms of overhead a pass.
place and route                 nextpnr meets every clock, setup and hold, on the committed seed    not yet run on four
                                and on at least one of three others, all four reported, with no     seeds
                                allow-fail or allow-unconstrained option.
crossing check                  ``scripts/check_crossings.py`` finds every crossing of the routed   script exists, no
                                design marked and within its bound (:doc:`clocks_resets`).          make target
triplication check              ``scripts/check_placement.py`` finds three copies of each           script exists, no
                                triplicated register in the netlist, placed in separate regions.    make target
single-upset campaign           On a shortened capture and search, each protected register bit      not yet written
                                and one bit of each protected RAM word, flipped once each at a
                                random time, leave the results unchanged.
detection campaign              The model detects at least 90 % of satellites at 22 dB-Hz, and      exists, passes
                                the bound on false alarms is at most 1e-3 per search                (:doc:`overview`)
                                (``make detect``).
protocol models                 The Murphi models of the SRAM controller find no error, each        exists, passes
                                within five minutes (``make model``).
coverage                        The testbench covers at least 90 % of the RTL's lines               exists, passes
                                (``make coverage``).
netlist smoke test              search_short passes on the synthesized netlist.                     not yet written
four-state run                  A short Icarus run shows no unknown control output after reset.     not yet written
SRAM I/O budget                 Setup and hold margins of both SRAM interfaces are positive with    exists, passes
                                every assumed figure marked (:doc:`clocks_resets`).
bitstream                       ``ecppack`` packs the routed design.                                exists
==============================  ==================================================================  ===================

In one coverage run the ten scenarios covered 94.5 % of the RTL's line points
(3,404 of 3,601). The state counts and check times of the Murphi models are
given in :doc:`sram_protocol`.
