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

The source side of every ``cdc_handshake`` loads a send only while
``src_busy`` is low. A send raised while the link is busy would be lost, and a
send held after its load would be taken again when busy falls. A concurrent
assertion in ``tb/link_send_check.sv``, bound to ``cdc_handshake`` in every
Verilator build of the top-level testbench, therefore fails the run when
``src_send`` is high while ``src_busy`` is high and ``src_rst`` is low. Each
run prints the number of sends checked on each link and fails when no send
was checked, except a run of the upset campaign that only looks up names. Icarus cannot compile ``bind``, and the netlist has no
``cdc_handshake`` to bind to, so the four-state run and the netlist smoke test
go without this check.

Continuous integration
----------------------

``make ci`` runs the checks below and aims at twenty minutes.

==================  ===================  ====================================================  ================
Check               Target               Fails when                                            Status
==================  ===================  ====================================================  ================
lint                ``make lint``        Verilator lint of the whole design reports a          exists
                                         warning of a class not waived in the Makefile
model unit tests    ``make model-test``  one of the unit tests finds a stage of the model       exists
                                         differing from a value worked out from the
                                         specification, or the model's self-check fails
constraint check    ``make               the constraint file differs from the one generated    exists
                    constraints``        from the pin and clock tables, or a pin, bank, I/O
                                         type or frequency disagrees with them
testbench           ``make sim``         any scenario below fails                              exists
scrub engine        ``make               a rule of the on-chip scrub engine is broken in its   exists
                    scrubber-test``      unit test (Scrub engine unit test below)
SRAM subsystem      ``make stop-test``   a stop, scrub or reset row of the SRAM directed       exists
                                         tests fails in the unit test of ``sram_subsystem``
                                         (SRAM subsystem unit test below)
synthesis           ``make synth``       yosys fails, or the netlist's ports disagree with     exists
                                         the pin table
four-state run      ``make fourstate``   an output of :doc:`interface` is unknown after        exists
                                         reset (Release runs)
place, route, pack  ``make pack-ci``     the committed seed does not route within 90 minutes,  exists
                                         or ecppack fails
protection classes  ``make               a flip-flop of the synthesized netlist matches no     exists
                    seu-classes``        pattern of ``doc/protection_classes.csv`` or two, or
                                         one of the script's own test cases gives the wrong
                                         outcome
upset sample        ``make seu-sample``  one of 36 register flips and 360 RAM word flips       exists
                                         drawn at random breaks a rule of the single-upset
                                         campaign (:doc:`protection`); the register flips are
                                         drawn from registers whose three copies are built
planted bugs        ``make mutants``     a bug planted in a copy of the design, the            exists
                                         constraints or the flow settings is not caught
==================  ===================  ====================================================  ================

``make pack-ci`` routes the committed seed with ``--timing-allow-fail`` and
packs it, because the clock targets are a release check (``make
pnr-release``), whose outcome the status table of ``README.md`` gives. It places with the static placer on two threads, as
``make pnr`` and ``make pnr-release`` do, which repeats its placement from the
same netlist and seed (``runs/pnr-7.md``), so CI routes the placement that the
release runs routed. Every run routes with router2. Its timing-driven rip-up
(``ROUTING="--router router2 --tmg-ripup"``) raised both clocks on the two
placements where it ended, but the rip-up of this nextpnr goes on while any
arc fails its slack, so a placement far from timing routes until the time
limit of the run (``PNR_TIMEOUT``, one hour) and leaves no routed design
(``runs/pnr-17.md``). It is therefore not the default. ``make pnr`` and
``make pnr-release`` check the clocks without ``--timing-allow-fail``. The
specification chapters are parsed by
``scripts/check_docs.py`` in CI, which fails on any docutils message and on a
missing ``:doc:`` target.

The planted bugs are listed in ``tests/mutants.csv``, which
``scripts/mutate.py`` draws from a fixed list of operators. The table is
committed before any run and only gains rows. At least three bugs are planted,
one of them in the constraints or the flow settings.

Scrub engine unit test
~~~~~~~~~~~~~~~~~~~~~~

``make scrubber-test`` runs ``ram_scrubber`` alone in Verilator, once with
``WAIT_FOR_IDLE`` clear on 16 words, as for the code RAM, and once with it set
on 24 words of a 32-word RAM, as for the result map. Both use the smallest
interval of 7 clocks and a read latency of one clock, and each runs 300,000
clocks for each of the seeds in ``SCRUBBER_SEEDS`` (1, 2 and 3).

The bench drives ``functional_address`` and ``functional_write_address``
independently in every clock, and its functional port takes the write address
in a clock with a write, as the code RAM's port does. The traffic is random
reads and writes of fresh code words, idle stretches, stretches of reads,
sweeps that write every word in turn, and stretches that read on every clock
as the replica does while writes go to other words in order. Part of it is
aimed at the word being scrubbed through the write address alone, through the
read address beside a write of another word, or through both. Single and
double bit flips, resets and disabled stretches come at random times.

The dual-port RAM model of the bench flags two ports writing one word in one
clock and a functional read of a word that the scrub port writes. A scrub read
of a word that the functional port writes returns a code word of other data
with one or two bits flipped, so that an engine which keeps such a read counts
or writes back a word the array never held. The run fails when:

* a discarded read is not issued again in the next clock, or a new read leaves
  the walk order, starts after a clock with ``enable`` low or comes before the
  write-back of the word in hand,
* the ``corrected`` and ``uncorrectable`` pulses after a kept read do not
  match the bits flipped in the word as read, one pulse for one or two flipped
  bits and none for a clean word,
* a write-back carries another word than the last one written, follows a
  functional write of its word after the read, is missing, or comes at another
  clock than the one set by the event tables of :doc:`protection`,
* a read misses a free slot of its grid,
* a flipped bit outlives its bound, or one of the events that the traffic
  aims at never occurred. These include a write-back dropped and a scrub read
  discarded by a write while the read address names another word, and a scrub
  read kept beside a write of another word while the read address names the
  scrub word. With ``WAIT_FOR_IDLE`` clear they also include a write-back made
  in such a clock.

The bound is one walk and the write-back delay, WORDS x INTERVAL + 5 clocks,
not counting the clocks in which a write-back waits. One more interval is
allowed for each slot the walk loses and after each reset. Reads fall on a grid
of INTERVAL clocks from the first read after a reset. A slot is lost when
``enable`` was low in the clock before it, or when it comes within 7 clocks of
the previous read or within 2 clocks of a write-back that waited. At the
smallest interval a discarded read therefore costs a whole slot, and a
write-back that waits delays the walk by whole intervals rather than by the
clocks waited.

SRAM subsystem unit test
~~~~~~~~~~~~~~~~~~~~~~~~

``make stop-test`` runs ``sram_subsystem`` alone in Verilator, with the SRAM
models of the top-level testbench on its pins, and runs each row below in its
own process (``Vtb_sram_stop +row=<name>``). The bench drives the command
inputs, the sram_clk reset source and the in-reset levels of the two replay
FIFOs in chosen cycles, so a stop, command or reset can be aimed at one cycle
of a capture, a pass or a scrub read-modify-write. Cycle s is the cycle after
the stop arrives, as in :doc:`sram_protocol`.

The capture FIFO is modelled on its read side, one word a read held at the
output until the next read, and is emptied by an sram_clk reset. A capture's
words are loaded three cycles after its command, because the control block
arms the front end only after the command has arrived. Each word is a SECDED
codeword of a capture generation and the word's index, the first one with its
first-word flag. Each replay FIFO is modelled on its write side, with a reader
that takes a word a cycle and a level that follows the reads four cycles late,
as the read pointer crosses into sram_clk.

Grants are dated from the SRAM pins. An access at the pins in cycle n was
granted in cycle n - 2, and the controller's grant of that cycle tells a
capture write from a scrub write-back and a replay read from a scrub read. A
word's landing is dated from the SRAM model's array at the rising edge that
ends its cycle. The SRAM model's ``forward_landing`` flag, set by default,
makes a read sampled on the edge at which a write to its word lands return the
new word. Cleared, it returns the old word.

==============================  ===========================================================================
Row                             Runs and checks
==============================  ===========================================================================
sram_stop_scrub_landing         A capture starts as the walk of SRAM A reaches an upset word a, and stops
                                with the capture write to a granted in s + 1, and in a second run in
                                s + 2, each with the SRAM forwarding and not. The scrub read of a is
                                granted two cycles after that write, no capture write follows s + 2,
                                word a holds the capture word (forwarding, no write-back, no correction
                                counted) or the corrected old word (one write-back, one correction),
                                every word holds the old or the stopped capture's codeword, capture
                                complete stays clear for 450 cycles, and the next capture completes
                                with every word.
sram_stop_pass                  A pass of 256 words is stopped with its replay reads granted every
                                other cycle, timed so that a word leaves each side in s, and in a
                                second run in s - 1 and s + 1. No replay read follows s + 1, a word
                                enters each FIFO in s + 1 exactly when one left its side in s, none
                                enters later, the replay engine is idle from s + 1, and after an
                                sram_clk reset and a replay FIFO reset the next pass delivers every
                                word in order.
sram_stop_held_capture          A capture command is held behind a running pass, the replay FIFOs enter
                                reset two cycles later, and the stop acts in the next cycle, where the
                                engine has stopped and the capture begins. The capture runs on its 40
                                words and waits for more for 1,500 cycles, with capture complete clear,
                                no scrub read is granted from s + 3 until the next capture command's
                                capture completes, and that capture holds all of its 128 words.
sram_capture_after_stop         A capture is stopped with its last write granted in s + 1 or s + 2, on
                                each SRAM, and the next capture command arrives three cycles after the
                                stop, behind the stopped capture's words in the FIFO. The new capture
                                completes 7 cycles after its 64th write, counts 64 words and holds
                                them.
sram_scrub_after_capture_end    A capture at the full FIFO rate ends on the last word of SRAM A (63
                                words) and of SRAM B (64 words), with the walk held at that word and
                                its old word upset. The first scrub read of each SRAM is granted from
                                c + 11 and reads word 0, the upset old word is never read, the array
                                holds the capture and a pass returns it.
sram_scrub_vs_capture_start     A capture begins so that the scrub read of word 0 of SRAM A, upset, is
                                granted in its first and in its second cycle. The capture write to
                                word 0 is granted between the read and its write-back, the read counts
                                the flip, the write-back is dropped, and word 0 holds the capture.
sram_scrub_read_cancel          A replay FIFO reset alone rises 1 or 4 cycles after a scrub read
                                granted between replay reads, of an upset and of a clean word. The
                                read's data return with ``read_scrub`` 7 cycles after its grant, no
                                word enters a replay FIFO after the reset, the upset word is written
                                back 10 cycles after its read and counted once more than the pass
                                counted it, the walk goes on to the next word, and the next pass
                                delivers every word.
sram_reset_held_write           The sram_clk reset is first asserted in each of the 4 cycles after the
                                grant of a capture write and of a scrub write-back, for 3 cycles, and a
                                capture command arrives in the first cycle after it. The held write
                                lands with its own data 4 cycles after its grant, capture complete is
                                clear in the first cycle after the reset, and the new capture's first write is granted in the cycle in
                                which its word reaches the slot, 7 cycles after the capture begins.
==============================  ===========================================================================

Every row begins with a complete capture, so that the array holds codewords
and the walk has a range. Each row ends with a line of the form
``sram_stop <row>: passed, 49 checks`` and exits non-zero on any failure. An
expected event that does not come within its bound, a stimulus cycle that has
already passed, an access at the pins without its grant, a replay FIFO
overflow, a replay word beyond the pass or one that differs after correction
from the next word in address order, an assertion of the RTL and a run past
20 ms of simulated time each fail the row. No read is in flight at the reset
of ``sram_reset_held_write``, so the discarding of reads in flight is left to
the top-level scenario ``sram_scrub``.

Each check was seen to fail on copies of the RTL with one fault each, built in
place of the committed files and not kept. The faults and the rows that failed
on them are listed below.

.. list-table::
   :header-rows: 1

   * - Fault
     - Rows that fail
   * - stop never registered
     - sram_stop_scrub_landing, sram_stop_pass, sram_stop_held_capture
   * - stop does not halt the pass
     - sram_stop_pass
   * - halt leaves the side's reads requested
     - sram_stop_pass, sram_stop_held_capture, sram_scrub_read_cancel
   * - halt also masks the word that left in s
     - sram_stop_pass
   * - stop wins over a capture begin
     - sram_stop_held_capture
   * - stop already withholds the take of s - 1
     - sram_stop_scrub_landing, sram_capture_after_stop
   * - counts of words written cleared a cycle early
     - sram_capture_after_stop
   * - capture complete at the last grant
     - every row
   * - capture complete not held off by a begin
     - every row
   * - capture complete kept through an sram_clk reset
     - sram_reset_held_write
   * - replay reads every third cycle
     - sram_stop_pass, sram_scrub_read_cancel
   * - scrub read waits a cycle longer after the slot enable
     - sram_stop_scrub_landing
   * - scrub reads during a capture, with the assertion on them removed
     - sram_stop_scrub_landing, sram_stop_held_capture, sram_scrub_after_capture_end, sram_scrub_vs_capture_start
   * - capture write to the entry's word not seen
     - sram_scrub_vs_capture_start
   * - write-back after every scrub read
     - sram_stop_scrub_landing, sram_scrub_after_capture_end, sram_scrub_vs_capture_start, sram_scrub_read_cancel
   * - corrected bit one position off
     - sram_stop_scrub_landing, sram_scrub_read_cancel, sram_reset_held_write
   * - cancel clears the scrub reads too
     - sram_scrub_read_cancel
   * - write stages reset with the domain
     - sram_reset_held_write

Some checks failed on none of these faults: the replay FIFOs found empty after
the resets of ``sram_stop_pass`` and the end of its next pass, most of the
stimulus checks that confirm an event came in its aimed cycle, and the clean
word's lack of a write-back in ``sram_scrub_read_cancel``.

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
ecc                 Single-bit flips in SRAM words leave the results unchanged. Each is counted     exists
                    on every pass that reads it before the scrub, once by the scrub and not again,
                    and the scrub restores the word in the SRAM. A double flip is counted as
                    uncorrectable on every replay and scrub read and left in place, and the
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
capture_abort       A host abort while idle, armed, in mid-capture and after completion, and a      exists
                    capture command with the abort bit, each give the capture status of
                    :doc:`interface`. A capture and search after them equal the model.
confirm_upset       Upsets written into the pass result before its map write give each outcome of   exists
                    the confirmation table of :doc:`pass_structure`: the rerun's values held and
                    reported, the original's confirmed, a lifted noise pass rejected (R3), two
                    candidates upset so the third confirms, a floor-only upset (R18) and no
                    confirmation. A second pass lifted over the best is held with its rerun's
                    values and the best is then confirmed (R19), and when the best is rejected
                    the held pass is reported from map entry 336 after four runs.
reset_release       An access in the first cycle after each reset that the testbench times itself   exists
                    (board reset, front-end clock loss, PLL lock loss) is taken whole or refused
                    with a status, never lost.
watchdog_default    Ownership passes to port B with ``irq_b`` after the default timeout of 1000 ms  exists, outside CI
                    with no key written (``make watchdog-default``, about an hour).                 (``release``)
sram_directed       The directed tests of :doc:`sram_protocol` that need no SRAM scrubbing: replay  exists, partly
                    credit at the limit and at the end of a pass, a pass abort with reads in
                    flight, a pass command meeting a replay FIFO reset, a capture after a host
                    abort and a capture write held across a lock-loss reset.
sram_reset_count    A ``DOMAIN_RESET`` of sram_clk swept in 57 ns steps across the grant of a       exists
                    capture write ends each of six captures with ``CAPTURE_STATUS`` 0x13 and a
                    ``CAPTURE_COUNT`` equal to the writes seen at the SRAM models, each at its own
                    address and equal to the model. The capture reads done and raises its
                    interrupt within the times of :doc:`interface` (Commands).
spi_timing          Frames at the shortest SCK high time, ``mosi`` setup and hold, ``cs_n`` lead,   exists
                    lag and high time of :doc:`interface` (SPI frame), less the pad and route
                    terms that the testbench pins lack, in eight ctrl_clk phases, are taken and
                    read back, two frames with no ``cs_n`` high time are both lost with one frame
                    error, and every ``miso`` change follows its SCK or ``cs_n`` edge by 40 to
                    60 ns.
scrub_code          A single flip in a code RAM word is corrected by the scrubber and counted       exists
                    once, a double flip is counted on every walk and left, and a search after
                    them equals the model.
scrub_map           A single flip in a stored result map entry is written back within one walk,     exists
                    read once by the scrubber while upset and counted once in
                    ``ECC_RESULT_MAP``, and the entry then reads as the model's.
map_clear_reset     A ``reset_n`` while a search's map clear is short of an entry written by the    exists
                    previous search leaves that entry and every other reading 0 after the reset,
                    with every block RAM word cleared, and a capture and search after it equal
                    the model.
corr_counter_reset  A code RAM correction counted while the corr_clk status snapshots are held      exists
                    back is still in ``ECC_CODE_RAM`` after a ``DOMAIN_RESET`` of corr_clk, and a
                    search after it equals the model.
rerun_upset         Bit 29 of an accumulator cell is flipped in the confirmation rerun of the only  exists
                    candidate. The rerun differs, the third run equals the original, and the
                    candidate is confirmed with the original's values after three runs (T5).
sync_skew           search_short with one random copy of the PPS synchronizer and of each board     exists
                    reset synchronizer taking its edge a clock late equals the model (T2).
confirm_limit       With one block a pass, ten passes above threshold and every confirmation run    exists
                    upset, the nine best candidates are tried in 17 runs. The search then reports
                    nothing confirmed with the upset and run limit bits, nine candidates tried and
                    the passes and 17 runs counted, and map entry 353 stays empty. With the ninth
                    candidate lifted to the top and its own runs clean, it is held, seven
                    candidates are rejected, the rerun of the eighth differs at the limit, and the
                    held candidate is reported from map entry 336 with the run limit bit.
sram_scrub          On captures of 301 words, a single flip in each SRAM is corrected in the        exists
                    array and counted once, and a double flip is left and counted once a walk.
                    No word beyond the capture is read, and two scrub reads of one word are the
                    side's words times 64 clocks apart. Scrubbing stops from the third cycle of
                    a capture, restarts at word 0 at c + 11, keeps its place through an aborted
                    capture and never reads an upset old word at the last capture address. A
                    read-modify-write in flight as a capture begins lands before the capture
                    write. An sram_clk reset in each of the 4 cycles after a write-back grant
                    lets the write-back land, a reset with a scrub read in flight discards the
                    read, and scrubbing then waits for the next capture.
sram_scrub_pass     A single flip in each SRAM is counted on each pass that reads it before the     exists
                    scrub, once by the scrub and not again, and the searches equal the model.
                    Scrub reads keep their 64-cycle pace during a pass. A corr_clk reset whose
                    replay cancel meets a scrub read in flight leaves the read to the scrub
                    engine, and after the host abort the next pass start restarts the walk at
                    word 0.
==================  ==============================================================================  ================

The watchdog scenario shortens the millisecond tick through a parameter of the
control block, so that a timeout takes microseconds of simulated time.

A capture write that drops a scrub write-back cannot be produced at the top
level. The control block arms the front end only after the SRAM side has echoed
the capture command, so even with sram_clk slowed 600 times around the capture
start the first capture write is granted in cycle b + 11 of a capture whose
first cycle is b, while a scrub read granted in b + 1, the last allowed, has its
write-back granted in b + 10. ``sram_scrub`` runs this nearest case and checks
that the capture word stays in the array. The drop itself is checked only by the
protocol models.

Release runs
------------

A release needs the runs below from a clean checkout, outside CI. Each run that
decides something, failed ones too, is recorded in ``runs/`` with the tools'
figures.

==============================  ==================================================================
Run                             Passes when
==============================  ==================================================================
full-length simulation          A full capture and full passes in Verilator show the replay rate
                                of 300 Msps and at most 1 ms of overhead a pass
                                (``make -j3 full-length``, Full-length runs below).
place and route                 nextpnr meets every clock, setup and hold, on the committed seed
                                and on at least one of three others, all four reported, with no
                                allow-fail or allow-unconstrained option (``make pnr-release``).
crossing check                  ``scripts/check_crossings.py`` finds every crossing of the routed
                                design marked and within its bound (:doc:`clocks_resets`), run by
                                ``make pnr``.
triplication check              ``scripts/check_triplication.py`` finds the three copies of each
                                triplicated register by name, none merged in the netlist, and
                                each copy of a triplicated instance placed inside its own region
                                of ``constraints/regions.csv``, run by ``make pnr``.
single-upset campaign           On a shortened capture and search, each protected register bit
                                and one bit of each protected RAM word, flipped once each at a
                                random time, leave the results unchanged, and the copies of each
                                flipped register agree again within the bound (``make seu``,
                                :doc:`protection`).
detection campaign              The model detects at least 90 % of satellites at 22 dB-Hz, and
                                the bound on false alarms is at most 1e-3 per search
                                (``make detect``).
protocol models                 The Murphi models of the SRAM controller find no error, each
                                within five minutes (``make model``).
coverage                        The testbench covers at least 90 % of the RTL's lines
                                (``make coverage``).
netlist smoke test              search_short passes on the synthesized netlist
                                (``make netlist-sim``).
four-state run                  A short Icarus run shows no unknown control output from 10 us
                                after ``reset_n`` is released (``make fourstate``), also in CI.
SRAM I/O budget                 Setup and hold margins of both SRAM interfaces are positive with
                                every assumed figure marked (:doc:`clocks_resets`).
SPI budget                      The MISO margin at 5 MHz is positive with every assumed figure
                                marked (:doc:`clocks_resets`).
bitstream                       ``ecppack`` packs the routed design.
==============================  ==================================================================

The outcome of these runs on the present RTL, with their figures and the
records in ``runs/`` that hold them, is given in the status table of
``README.md``. The margins of the two budgets are given with their derivation in
:doc:`clocks_resets`, and the state counts and check times of the Murphi models
in :doc:`sram_protocol`.

Full-length runs
~~~~~~~~~~~~~~~~

``make -j3 full-length`` builds the testbench with the pass time limit of the
design (110 ms) under the top module ``tb_full``, which adds a monitor of the
SRAM pins, the interrupt pin and the correlator's sample steps. It runs the
three settings below side by side, each in its own process. The satellite is
the one of search_short at 40 dB-Hz.

================  ==============================================================================
Run               Content
================  ==============================================================================
full_capture      A capture of 4,194,304 words from a PPS edge, every word compared with the
                  model, then one full pass of a window without the satellite
full_passes       The model's whole capture written into the SRAM models after a short capture
                  has set capture-valid, then two full passes under hypothesis 2, the satellite
                  in window 0, and its confirmation run
full_worst        As full_passes, with two windows whose block 0 starts at samples 204,352 and
                  204,596, the latest that the pass parameters give
================  ==============================================================================

Writing the capture into the SRAM models leaves every pass as it is and saves
1.4 s of simulated time. Every search result, map entry and ECC count is
compared with the model, and the reported delay and frequency with the
synthesized satellite. The monitor adds these checks:

===================  ============================================================================
Quantity             Passes when
===================  ============================================================================
capture              the last write reaches the SRAM pins within 20 us after 1.4350014 s from
                     the PPS edge, at 2.9225 to 2.9255 Mword/s between the first and last write
pass                 4,194,304 reads at the SRAM pins, 7,340,032 steps of four samples with no
                     stall between the first and the last, a result reported by the correlator
replay rate          299.7 to 300.3 Msps at the SRAM pins between read 262,144 and read
                     3,932,160 of a pass
overhead             at most 1 ms from the last step of a pass to the first read of the next pass
===================  ============================================================================

A pass starts with the first read of address 0 at the pins of either SRAM. The
monitor prints the simulated time per wall-clock second every 50 ms of
simulated time and for the whole run. The plusargs ``+capture_check_words``
and ``+overhead_budget_us`` set another capture length and overhead budget for
these checks, so that they can be run on the short scenarios.

Four-state run
~~~~~~~~~~~~~~

``make fourstate`` simulates ``acq_top`` in Icarus Verilog with the PLL
stand-in and the SRAM models of the testbench, a 40.92 MHz front-end clock with
pseudo-random samples and a register-level SPI host at 5 MHz. Every clock runs
at its nominal rate. ``reset_n`` is held low for the first 1 us and the PLL
locks at 2 us. Port A then reads ``ID``, port B reads ``ID`` and gets the
not-owner status, and port A writes ``CAPTURE_WORDS`` of 200, starts a capture,
waits for it to end after a PPS pulse, checks ``CAPTURE_COUNT`` and ``irq_a``,
starts a search and aborts it after 60 us. The run ends at 500 us.

From 11 us, 10 us after ``reset_n`` is released, every change of the outputs
below is checked for X and Z 1 fs after it happens, so that an output whose
enable and data change on one edge is seen settled:

* ``irq_a``, ``irq_b``, ``spi_a_miso`` and ``spi_b_miso``,
* for each SRAM, the clock, ``addr``, ``ce_n``, ``we_n``, ``adv_ld_n``,
  ``oe_n`` and ``bw_n``,
* for each SRAM, the drive enable of every data pin's output cell, and the
  data pins while that enable is set.

The run fails on any unknown value, on a register frame whose status, data or
CRC differs from the expected one, on an assertion of the design that fires
after 11 us, and when the register sequence has not finished or the pass line
is missing. Some RAM enables are unknown until the first clock edge in reset,
so assertions before the check start are printed and not counted.

Icarus 13 takes a wildcard-imported package parameter that is first named in a
port connection for an implicit one-bit net, which floats. The SRAM capture
command in ``acq_core`` then reads as X and stays X in the voted command
register. The bench's package therefore sets ``default_nettype none``, under
which Icarus resolves the import.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``make netlist-sim`` writes the netlist of ``make synth`` as Verilog, runs it
in place of the RTL in the Verilator testbench and passes when the scenario
``NETLIST_SCENARIO`` (search_short unless given) passes. The cells are
simulated with ``cells_sim_ecp5.v`` of the installed yosys. That library has no
behaviour for DP16KD, MULT18X18D, ODDRX1F and EHXPLLL, so
``tb/netlist/ecp5_cells.sv`` and ``tb/netlist/ehxplll.sv`` model them for the
modes that the netlist uses and stop with an error on any other mode. The PLL
stand-in derives its output periods from the netlist's divider settings and
follows the testbench's clock drift, stretch and lock controls. The library's
I/O buffer compares its T input with Z, which Verilator cannot build, so a
plain TRELLIS_IO is given as well. The netlist keeps the default
``WATCHDOG_TICK`` and ``PASS_TIME_LIMIT``, whatever values the testbench asks
for, so only scenarios that do not depend on them apply.

With four build jobs, synthesis takes about 6 minutes and the Verilator build
of the netlist 27 minutes. On the netlist, search_short runs for over an hour
and capture_short for about 7 minutes, so the smoke test is a release run and
capture_short is the quick choice. The four-state run takes under 4 minutes for 500 us.
