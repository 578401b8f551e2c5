Design review
=============

The plan was worked through on concrete cases before design work (rates,
buffer depths, clock crossings, resources and pins), and every fault that could
be shown on such a case was fixed in the plan. R1 to R12 come from the first
reading and R13 to R17 from a second reading of the plan. R18 records a later
change to the confirmation rule with its failing case, and R19 a fault of that
rule found by the datapath upset sample. R20 and R21 record faults found in the
finished design by a reading of its reset rules and its pins. T1 to T5 come from a
reading of the change that lets a triplicated register keep its clock enable
and be refreshed from the vote.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one secondary-code phase for all delays, a signal whose code period
       starts 614 samples before the predicted one meets the wrong secondary
       chip in the window that reaches it, loses 8 to 11 dB and is missed.
     - high
     - The host gives the predicted delay and its secondary-code index. The
       search is centred on the prediction with unreduced delays, and each lane
       counts its own code periods.
     - r1_boundary, model unit test code_phase_secondary_boundary
   * - R2
     - With one bin store, a quadrant's 2,560 magnitudes must leave between
       the last segment's updates and the next block's first writes, so lanes
       32 to 63 are overwritten before they are read.
     - high
     - The bin store is double-buffered and drained over the next block in
       lockstep, each step feeding four different accumulators, 0.2 magnitudes
       a clock in total.
     - search_short
   * - R3
     - An upset raises a noise cell above a weaker true peak in another pass,
       the rerun of the noise pass disagrees and the true pass is never rerun,
       so nothing is reported.
     - high
     - Passes above threshold are rerun in order of their ratio until one
       confirms, up to 17 confirmation runs.
     - model unit tests (search_ranks_candidates_by_ratio,
       search_ranks_noise_candidates), confirm_upset
   * - R4
     - The clock monitor's toggle divider was reset with the fe_clk domain, so
       a front end started after the FPGA, or a host fe_clk reset longer than
       2 us, held it in reset for good and every capture ended at once.
     - high
     - The monitor's count of fe_clk cycles is never reset, and a loss
       clears once the clock has been seen running again
       (:doc:`clocks_resets`).
     - fe_clock_loss, resets
   * - R5
     - A PLL lock loss in mid-capture reset only the read side of the capture
       FIFO, after which later words went to SRAM word 0 with no status, and a
       corr_clk reset left stale replay words that shifted every delay by seven
       samples.
     - high
     - Each asynchronous FIFO is one reset unit, the capture or pass it serves
       ends, a search needs capture-valid, and a lock loss aborts a capture.
     - resets
   * - R6
     - A datapath upset delayed block 0 until the pass timed out, and the
       corr_clk reset of the recovery erased the best candidate held in that
       domain.
     - high
     - Candidates, confirmation state and search position live in the control
       block, the result map keeps its contents through the reset, and the
       sequencer computes the start of block 0.
     - resets
   * - R7
     - A 1.9 us stop of fe_clk, shorter than the loss timeout, dropped 78 input
       cycles and moved every later sample by 39, splitting the signal between
       two cells with one code phase 39 samples wrong.
     - high
     - The monitor counts fe_clk cycles in every 10 us window and marks the
       capture irregular when a count is off by more than 2.
     - fe_clock_loss
   * - R8
     - An upset in a single-copy PPS synchronizer gave every copy of the
       capture state machine the same false edge, so the capture started at a
       wrong sample and confirmation agreed with it.
     - high
     - The PPS synchronizer and edge detect are triplicated, one per copy of
       the capture state machine, and each reset synchronizer has three chains
       voted two of three.
     - sync_skew (one synchronizer copy a clock late), ``make seu``
       (runs/seu-1.md: every flipped copy of the PPS and reset synchronizers
       agreed again after one clock)
   * - R9
     - With the SRAM clock forwarded in phase, the speed-grade-7 I/O delays use
       4.73 ns of the 8.33 ns period and leave 0.10 ns for both board flights
       with a 3.5 ns SRAM.
     - medium
     - The SRAM clock is forwarded inverted, read data are captured one cycle
       later, and the budget assumes a 200 MHz-class part.
     - I/O budget in :doc:`clocks_resets`, ``make pnr``
   * - R10
     - A planted constraint bug (corr_clk constrained to 7.5 MHz, or two pins
       of bank 6 swapped) passed lint, simulation, synthesis and packing.
     - medium
     - A CI check compares the constraint file's pins, I/O types and
       frequencies with the pin, bank and clock tables.
     - constraint check (``make constraints``, seen to fail on a changed
       frequency and a swapped pin)
   * - R11
     - Adding average losses in dB showed 0.8 dB of margin, while the detection
       rate averaged over code phase and Doppler left 26 % of cases below 0.9
       and a true margin of 0.21 dB.
     - medium
     - The budget is the probability of detection averaged over random cases,
       measured by the model.
     - ``make detect`` (runs detect-4 and false-alarm-4, on the model of
       commit 472c2d7 runs detect-7 and false-alarm-5)
   * - R12
     - Timed from the PPS edge, the capture and 338 passes left 1.4 ms of
       overhead a pass against the 5.6 ms assumed.
     - medium
     - The 35 s limit applies to each satellite's search from its search
       command to its interrupt, and the overhead is capped at 1 ms a pass.
     - full-length runs (``make full-length``, overhead between passes in
       the status table of ``README.md``), and confirm_limit for the run limit
   * - R13
     - A port A computer that fails before it starts the watchdog locks the
       spare out for good, and after a failover a failed port B computer can
       never hand control back.
     - high
     - The watchdog runs from reset with a 1000 ms default and cannot be
       disabled, and every expiry passes ownership to the other port.
     - watchdog, watchdog_default (``make watchdog-default``, outside CI)
   * - R14
     - An accumulator upset in the rerun of a real satellite's pass makes the
       two runs disagree, and the real detection is discarded.
     - high
     - A third run equal to the rerun, with the rerun above threshold, holds
       the candidate with the rerun's values (R19), and a third run equal to
       the original confirms it with the original values.
     - confirm_upset
   * - R15
     - An asynchronous reset asserted during a write releases the address,
       data and write-enable registers at different times, tearing a write in
       the result map (kept through resets) or in an SRAM.
     - high
     - Every domain's reset is asserted and released synchronously through
       three voted synchronizer chains, and a started SRAM write finishes
       before its controller resets.
     - resets, sram_directed (a capture write held across a lock-loss reset)
   * - R16
     - Capture-valid was cleared by any reset touching the capture path, so a
       front-end clock loss or a pass time-limit recovery after a complete
       capture refused every later search of that capture.
     - high
     - Capture-valid is cleared when a capture starts and set when it
       completes, and later fe_clk or sram_clk resets leave it set.
     - resets, fe_clock_loss
   * - R17
     - With the windows starting at the low end of the range, a signal at the
       lowest delays in an upper Doppler bin drifts down by up to 5.7 samples
       by the pass midpoint into a guard lane and is never searched.
     - high
     - The windows are centred on the search range with 18 spare delays at
       each end.
     - model unit tests (code_phase_lowest_delay_upper_bin,
       code_phase_highest_delay_lower_bin)
   * - R18
     - An upset halves the floor register of a noise pass, so its ratio passes
       the threshold. The rerun repeats its cell, bin and peak and confirms it.
     - high
     - The equality of two runs includes the floor.
     - model unit tests (search_ranks_candidates_by_ratio checks the floor of
       entry 336), confirm_upset (a floor-only upset), ``make seu``
       (fails while the control block is one copy, runs/seu-1.md)
   * - R19
     - An upset lifts a pass that is above threshold on its own over the
       strongest pass. Its rerun differs, its third run equals the rerun, and
       the pass is confirmed with the rerun's values, so the strongest pass is
       never tried and the wrong pass is reported (runs/seu-10.md).
     - high
     - A candidate whose third run equals its rerun is held with the rerun's
       values and ranked again with the candidates not yet tried, and is
       reported only when it ranks first or confirmation ends
       (:doc:`pass_structure`). This departs from the plan, which stops at
       the first candidate confirmed by any two agreeing runs. A reading of
       the changed rule against the plan alone found no single upset that it
       reports worse than the plan's rule. It left two points open: a second
       held candidate replaces the first even when the first ranks higher,
       which needs two upsets, and holding a candidate sets no status bit.
     - confirm_upset (upset second pass lifted, held candidate reported after
       a rejection), confirm_limit (held at the run limit), model unit tests
       (confirmation_held_candidate_ranked_again,
       confirmation_held_candidate_at_the_run_limit), ``make seu-datapath``
       (runs/seu-11.md)
   * - R20
     - A host resets the sram_clk domain during a capture while a write is
       granted. The word counts and their grant registers take the domain
       reset, and no snapshot follows, so ``CAPTURE_COUNT`` misses the writes
       granted after the last snapshot (one word short in 2 of 6 phases) and
       the capture reads done only after ``SETTLE_TIME``.
     - medium
     - The word counts keep their values through the reset, the SRAM status
       link sends in the reset with a reset tag once the last grant has been
       counted, and the control block takes that snapshot
       (:doc:`clocks_resets`, Clock crossings and Resets).
     - sram_reset_count
   * - R21
     - A front end that changes I and Q soon after its rising edge breaks the
       hold time of rising-edge input registers, whose clock arrives through
       the global network, and the capture takes the next sample or a mix of
       two. The SPI pins have no stated limits, and a frame with no ``cs_n``
       high time merges with the next.
     - high
     - The input registers sample on the falling edge in their I/O cells.
       The front-end and SPI budgets give every figure and margin, with the
       assumed ones marked (:doc:`clocks_resets`), and :doc:`interface` gives
       the host's SPI limits.
     - ``make pnr`` (front-end budget check on each seed), spi_timing,
       capture_short (fails with rising-edge registers)
   * - T1
     - A counter that loads its own value plus one keeps an upset until the
       pass ends, and a refresh that wins over the count in its clock makes
       every copy repeat a count.
     - high
     - Every load is computed from the voted state, and only registers that
       hold between loads are refreshed, in a clock with no load.
     - ``make seu`` for the local triplicated registers, which load from the
       vote every clock (runs/seu-1.md); the control block is one copy on the
       main line, and its refreshed copies (runs/tmr-2.md) are not merged
   * - T2
     - Per-copy PPS synchronizers that resolve an edge a clock apart run one
       copy's word strobe a clock ahead, and an upset in another copy then
       leaves no clock with two strobes.
     - high
     - The three synchronized outputs are voted and the voted event goes to
       every copy.
     - sync_skew (the PPS synchronizers and the request synchronizers of two
       links)
   * - T3
     - An upset campaign that ends a run within one refresh period of its flip,
       or never checks the copies, passes a copy that is never corrected.
     - high
     - After each flip the copies must agree again within the stated bound,
       each run lasts one bound after its last flip, and flip times are drawn
       next to loads, PPS edges, reset releases and handshake edges.
     - ``make seu`` and ``make seu-sample`` (in CI); refresh edges are not
       drawn while no refreshed copy is built
   * - T4
     - One upset in a single I/O-cell address or write-enable register writes a
       valid codeword to a wrong SRAM word or writes the bus during a replay.
     - high
     - A write needs two enables registered apart, the byte writes held
       inactive outside writes, and the I/O-cell registers are classed
       ``io_register`` with their effect bounded (:doc:`protection`).
     - ``make seu`` flips the ``io_register`` bits (they fail the run as
       single copies, runs/seu-1.md); no directed test of a single
       write-enable upset yet
   * - T5
     - A noise cell upset in the rerun moves its floor, the third run equals
       the original, and a rule that confirms only a third run equal to the
       rerun drops the satellite.
     - high
     - A candidate is confirmed with the values of any two of the three runs
       that agree and are above threshold.
     - rerun_upset
