Protection
==========

Every memory that holds the capture, the code or results carries a SECDED code
and is scrubbed. Control state is triplicated and voted. The datapath is left
unprotected, because an upset there is confined to one pass and every detection
is confirmed on a fresh pass before it is reported. Configuration-memory upsets
are left to the spacecraft's periodic reload of the device.

Memories
--------

The code construction and the decoder outcomes are defined in
:doc:`datapath`.

========================  ===============  =========  ===========================  ==================================  ==================
Memory                    Size             Code       Encoded                      Checked and corrected               Counter
========================  ===============  =========  ===========================  ==================================  ==================
SRAM capture              2 x 2M x 36      (36, 29)   in ``capture_unit``, before  by the SRAM controller on each      ``ECC_SRAM_A``,
                                                      the capture FIFO             replay and scrub read (counted),    ``ECC_SRAM_B``
                                                                                   replay words corrected in
                                                                                   ``corr_front``, scrub words
                                                                                   written back
capture and replay FIFOs  512 x 36 each    (36, 29)   the word keeps its own code  as the SRAM capture                 none
code RAM                  320 x 39         (39, 32)   at code load                 on each replica and scrub read      ``ECC_CODE_RAM``
result map                512 x 104        (104, 96)  at the end of each pass      on each host and scrub read, host   ``ECC_RESULT_MAP``
                                                                                   flags in word 3
transform bin store       2 x 64 x 40      none       none                         none, confined to one block         none
                          x 36 a quadrant
accumulator cells         256 x 10 x 32    none       none                         none, confined to one pass          none
                          a unit
========================  ===============  =========  ===========================  ==================================  ==================

A word found uncorrectable is used as read and counted. The counters count
every decoded read. A replayed SRAM word is counted once per pass and once on
each scrub walk until the scrub has corrected it, and a host
that reads the four words of a result map entry with one flipped bit counts
four corrections.

Scrubbing
---------

The SRAMs, the code RAM and the result map are scrubbed in the background by
reading a word, correcting it and writing it back. The code RAM and the result
map are scrubbed through their second port in corr_clk. SRAM scrubbing uses the
cycles left free by capture writes and replay reads, and it pauses while a
capture is written.

A scrub write-back never overtakes a functional write. Each scrub engine runs
in the clock domain of its memory's functional write port and drops a
write-back when the word has been written since the scrub read it. The SRAM
controller's arbitration of capture writes, replay reads and scrub
read-modify-writes is model-checked (``make model``).

The code RAM and the result map are scrubbed by ``ram_scrubber``, and each
SRAM by the scrub engine of its side (:doc:`sram_protocol`).

On-chip scrub engine
~~~~~~~~~~~~~~~~~~~~

``ram_scrubber`` owns the second port of a true dual-port block RAM, in the
clock of the functional port. It walks words 0 to ``WORDS - 1`` in order, one
word every ``INTERVAL`` clocks, and wraps. Each scrub read is decoded, and when
the decoder corrected a bit the decoded data are encoded afresh and written
back. The word as read, its syndrome and overall parity, the corrected data
and the word encoded again are registered in turn, so that neither the block
RAM's output, the syndrome nor the encoder stands before a register in one
clock. With a read latency of one clock the write-back comes five clocks after
the read. A new read starts only while ``enable`` is asserted, and a read that
has started always finishes.

The engine keeps a written-since flag for the word in hand. It is cleared by
the scrub read and set by every functional write to the same word after it.

=========================================  ==========================================================
Event on the functional port               Outcome
=========================================  ==========================================================
write to the word in the scrub read clock  The scrub read is discarded and issued again in the next
                                           clock.
write to the word after the scrub read,    The write-back is dropped. The scrub decode is counted.
up to and including the write-back clock
read of the word in the write-back clock   The write-back is dropped. The scrub decode is counted.
=========================================  ==========================================================

In a clock with a write the port's address is ``functional_write_address``,
and ``functional_address`` names no word, so a read flagged in that clock does
not count as a read of it.

With ``WAIT_FOR_IDLE`` set, the last row does not apply. The write-back then
waits in its state for the first clock in which the functional port neither
reads nor writes, whatever the address, and a functional write of the word
while it waits drops it as above. The functional address is then compared only
for the written-since flag and the discarded read, so no comparison reaches
the block RAM's write enable. The slot timer runs on while the write-back
waits, so a walk takes longer by the clocks waited rounded up to whole
intervals, and the waits of the result map last at most as long as a clear
with its pauses.

The read is issued again and the write-back dropped in these clocks because a
block RAM port that reads a word while the other port writes it returns
undefined data. The read enable follows the engine's state alone, so that no
address comparison reaches the block RAM's clock enable, and the comparison
decides only whether the read is kept. The two ports therefore never write
one word in the same clock, and no data read while the other port writes the
word are used. A word decoded as uncorrectable is counted and left as it is.
A dropped or uncorrectable word is read again on the next walk.

==============================  =========  ======================================================
Port                            Direction  Meaning
==============================  =========  ======================================================
``clk``, ``rst``                in         the functional port's clock and synchronous reset
``enable``                      in         new scrub reads may start
``functional_address``          in         address of the functional port in a clock without a write
``functional_write_address``    in         address of the functional port in a clock with a write
``functional_read``             in         the functional port reads in this clock
``functional_write``            in         the functional port writes in this clock
``scrub_address``               out        address of the scrub port
``scrub_read``                  out        read enable of the scrub port
``scrub_read_word``             in         the word read, ``READ_LATENCY`` clocks after ``scrub_read``
``scrub_write``                 out        write enable of the scrub port
``scrub_write_word``            out        the corrected word
``corrected``                   out        one-clock pulse, a scrub read had one flipped bit
``uncorrectable``               out        one-clock pulse, a scrub read was uncorrectable
==============================  =========  ======================================================

The parameters are ``DATA_BITS``, ``WORDS``, ``ADDRESS_BITS``, ``INTERVAL``
(at least ``READ_LATENCY + 6``), ``READ_LATENCY`` and ``WAIT_FOR_IDLE``. A reset returns the walk
to word 0.

An upset in the engine writes a wrong word only when it meets a correction in
progress, so it takes a second upset. The write-back is enabled only in the
clock after a decode that corrected a bit, and its word is always encoded from
data decoded afresh.

Code RAM
~~~~~~~~

The code RAM is a 512 x 39 true dual-port block RAM, which is mapped to three
DP16KD of 1,024 x 18 because one DP16KD port is at most 18 bits wide. Words 0 to
319 hold the code and are scrubbed.

One word is read every 256 corr_clk clocks, so a walk takes 81,920 clocks
(1.09 ms at 75 MHz) and the RAM is walked about 900 times a second. A flipped
bit is therefore removed within about a hundredth of a pass, and only a second
upset in the same word within that time escapes the scrub. The scrub port is
busy in at most two clocks of 256, and the interval is a power of two, so the
slot timer is a plain counter.

Scrubbing runs while ``code_ready`` is set, from the end of a code load to the
next load or corr_clk reset. Before the first load the RAM holds no code. The
generator writes only while ``code_ready`` is clear. The engine's read enable
follows its state, so a scrub read can still start in the clock after
``code_ready`` falls, and a generator write of that word then discards the
read or drops the write-back as the table above gives. A corr_clk reset
returns the walk to word 0.

Scrub reads are decoded reads, so their corrections and uncorrectable words are
counted in ``ECC_CODE_RAM`` together with the replica's reads. Both can count in
one clock. An uncorrectable word is counted on every walk and saturates its
counter within about 72 s.

The replica's port reads on every clock, so the word at its address is never
written back. During a pass the port moves on about every 16 clocks. Between
passes it rests on one word, which is corrected on each replica read but
written back only after the next pass has moved the port.

Result map
~~~~~~~~~~

The result map is a 512 x 104 true dual-port block RAM, mapped to six DP16KD
of 1,024 x 18. The functional port takes the pass writes, the clear and the
host reads, and ``ram_scrubber`` owns the second port. All 512 entries are
scrubbed, the confirmation entries included.

One entry is read every 256 corr_clk clocks, so a walk takes 131,072 clocks
(1.75 ms at 75 MHz) and the map is walked about 570 times a second. The scrub
port is busy in at most two clocks of 256. The block RAMs come up from
configuration holding all-zero words, which are the code words of cleared
entries, so scrubbing runs whenever the corr_clk domain is out of reset. A
corr_clk reset returns the walk to entry 0 and abandons a read-modify-write in
progress before its write-back.

=========================================  ==========================================================
Event on the functional port               Outcome
=========================================  ==========================================================
pass write or clear write of the entry in  The scrub read is discarded and issued again in the next
the scrub read clock                       clock.
pass write or clear write of the entry     The write-back is dropped and the entry keeps the written
after the scrub read and before the        word. The scrub decode is counted.
write-back
host read or any pass or clear write in    The write-back waits for the first clock without one. The
the write-back clock                       read returns the corrected data, and the scrub and host
                                           decodes are both counted.
host read of the entry in any other clock  The read and the scrub do not interact.
host read while the clear runs             The read returns the cleared entry without reaching the
                                           block RAM, so it never meets the scrub port.
=========================================  ==========================================================

Scrub and host decodes are counted in ``ECC_RESULT_MAP``, and both can count
in one clock. An uncorrectable entry is counted on every walk and saturates its
counter within about 115 s.

The clear sweep writes one entry a clock and pauses in a clock with a pass
write. Its state is not reset with the corr_clk domain. A reset holds the sweep,
which resumes from the entry it had reached when the reset ends, so the map is
never left partly cleared. This matters after ``reset_n``, which also resets the
control block that ordered the clear and which would not order it again.

Other on-chip memories
~~~~~~~~~~~~~~~~~~~~~~

==============================  ===============================  ============================================
Memory                          Holds                            Protection
==============================  ===============================  ============================================
code RAM                        code                             SECDED, scrubbed
result map                      results                          SECDED, scrubbed
capture and replay FIFOs        capture words in transit         SECDED of the word, decoded after the FIFO,
                                                                 not scrubbed
replay merge buffer (LUT RAM)   decoded samples in transit       none, datapath
transform bin stores            bins of one block                none, datapath
accumulator cells               cells of one pass                none, datapath
drift tables (LUT RAM)          bin drifts, loaded every block   none, datapath
twiddle table                   constants, built in LUTs         configuration memory
control block candidate store   candidate ranking (LUT RAM)      part of the control block, see Triplication
==============================  ===============================  ============================================

No configuration register is held in a RAM.

SRAM pins
~~~~~~~~~

The address, control and write-data registers in the I/O cells of the SRAM
pins are single copies in the class ``io_register``. Voted fabric copies
driving the pads would put a vote and a fabric route between the last register
and each pad, which the address setup margin of 1.59 ns in the SRAM I/O budget
(:doc:`clocks_resets`) cannot take, so these registers are not protected and
the effect of one upset is bounded instead. The fabric registers that load
the address and control I/O cells (``issue_address``, ``issue_ce_n``,
``issue_we_n``, ``issue_bw_n`` and ``output_enable_n``) are single copies in
the same class, and an upset in one of them has the effect listed below for
its pin. Built as voted copies, they were placed beside the pins, 55 to 75
columns from the request logic that loads them, and sram_clk fell to 83 to 88
MHz (``runs/ooc-4.md``, ``runs/pnr-18.md``). The write and read stages that load the data-pin enables
and follow the reads are triplicated, and their vote stands in front of the
I/O-cell register, where the I/O budget does not see it.

A write needs two enables that are registered apart, the write enable
(``sram_we_n``) and the byte writes (``sram_bw_n``), and the byte writes are
held inactive outside writes. The requests behind them (the capture slot and
the scrub entry) are voted. An upset in one enable register therefore never
turns a read or an idle cycle into a write, and it can at most drop one write.

=====================================  ==================================================
Register upset                         Effect
=====================================  ==================================================
address, during a capture write        one word lands at a wrong address and its own
                                       address keeps an older word, so at most 2 words
                                       (14 samples) of the capture are wrong for every
                                       later pass
address, during a replay read          one replay word of one pass is wrong
address, during a scrub write-back     one word is overwritten by another valid codeword
                                       (7 samples)
``sram_ce_n``, ``sram_we_n`` or one    one write or read is dropped, so one word keeps an
``sram_bw_n`` bit                      older value, or one replay word of one pass is
                                       wrong
``sram_oe_n``                          one read returns an undriven bus, so one replay
                                       word of one pass or one scrub read is wrong
write data or one data-pin enable      one bit of one word is wrong and is corrected by
                                       SECDED
=====================================  ==================================================

A scrub read whose data were changed by one of these upsets decodes as
uncorrectable and is left alone, or decodes as one flipped bit and is written
back, so at most one word of the capture is changed. Fourteen samples are
5 x 10^-7 of the capture and move each lane's segment sums far less than the
noise. The copies of the request selects and of the replay and scrub
addresses that feed the issue register are loaded from the voted state on
every clock, so an upset in one of them has the effect of an address upset
for one cycle.

Triplication
------------

The control block is to have three copies, kept as separate instances
through synthesis, because synthesis otherwise merges identical logic with
identical inputs, and placed in three separate regions of the device. Every
load computes its next value from the voted state, and a register that holds
between loads is refreshed from the vote at a fixed interval, so a flipped copy
agrees with the vote again within 256 clocks.

Outside the control block every sequencing register is triplicated with
``voted_register`` or its own three copies, each loading its next value from
the vote on every clock, so a flipped copy is corrected on the next clock.
These are:

* the capture state machine and its word counter,
* the PPS synchronizers, voted ahead of one edge detect whose event goes to
  every copy of the capture state machine,
* the pointers, reset handshake, in-reset levels and empty and full flags of
  the capture FIFO and of both replay FIFOs,
* the SRAM controller and replay state machines and their address and word
  counters, the capture slot and its address, the controllers' arbitration
  counters and their issue, write and read stages, the capture count
  reported to ctrl_clk and the ECC counters of both SRAMs,
* the configuration registers held in each domain,
* the reset synchronizers, three chains per domain voted two of three, the
  domain reset requests, one copy into each chain, the three registered
  source copies of each domain reset and of each counter reset
  (``resets.source_copy``), and the three registered copies of each domain
  reset beside each unit that it resets,
* the ``pll_locked`` synchronizer, three chains voted two of three
  (``voted_sync``).
* both ends of the eight links between the control block and the other
  domains (Links below).

A slipped capture FIFO pointer would shift the rest of the capture. The replay
FIFO pointers are triplicated as well rather than counted as datapath, because
a slip there is not confined to one pass. They are reset with their domains
only, not between passes. A write pointer that jumps makes the reader take
words that were never written and leaves as many written words in the FIFO,
so every later pass reads the capture shifted by that many words, and a
confirmation rerun agrees with the shifted pass.

A netlist check counts the copies of each triplicated register and reads the
placed location of each copy.

As built, triplication covers the state, counters and configuration of
``capture_unit`` with its PPS synchronizers, the capture, replay and scrub
engines of ``sram_subsystem``, the front-end clock monitor with the fe_clk
cycle count it watches, the FIFO pointers, the reset requests, the reset
synchronizers and the corr_clk sequencing registers listed below. The command,
status, report and map links are triplicated on both sides. The control
block is one copy in one region, because three triplications of it did not fit
or place at its clock (``runs/tmr-1.md``, ``runs/tmr-2.md``, ``runs/tmr-3.md``).
The copies of a local triplicated register are not given regions of their own.

Links
~~~~~

The eight links between the control block and the other domains
(:doc:`clocks_resets`) keep three copies of every register on both sides of
the crossing. Every copy loads its next value from the vote on every clock,
and each synchronizer stage from its own source copy, so a flipped copy agrees
with the other two again within two clocks and the repair needs no refresh
interval. A load here costs no more than a refresh,
because both need a selection in front of each copy.

=====================  ==========================================  ==========================================
Module                 Source side                                 Destination side
=====================  ==========================================  ==========================================
``cdc_handshake``      request, completion check, dropped flag,    request synchronizer and the registered
                       payload, payload take with ``SEND_AHEAD``,  request, acknowledge, taken flag, received
                       acknowledge and taken synchronizers         data (``destination_copy``)
                       (``source_copy``)
``command_port``                                                   registered valid, delivery delay, tag
                                                                   echo (``port_copy``)
``event_link``         pending flag, send strobe, held event
                       (``event_copy``)
``snapshot_link``      send strobe, count load, counts already
                       sent (``snapshot_copy``)
=====================  ==========================================  ==========================================

The request, the acknowledge and the taken flag cross as three copies, each
through its own ``sync_bit``. The receiving side votes the three synchronized
outputs and every copy takes the voted event, so copies that resolve an edge a
clock apart still act in the same clock. The sync_skew scenario delays one
request synchronizer copy of ``corr_command_link`` and of ``pass_report_link``
by a clock at every request and checks that every copy takes the request in
the same clock. The payload is held stable while it
is requested, and the destination copies load the vote of the three payload
copies. A vote whose inputs do not change gives a steady output, and a
repaired payload copy leaves two equal copies unchanged, so the vote can stand
ahead of a held register, though never ahead of a synchronizer. The outputs of
each link (``dst_data``, ``dst_valid``, ``tag_echo``, ``src_busy`` and
``src_dropped``) are votes of the copies. The two command ports stage the
received command once more in three copies (``port_copy``), loaded with the
arrival, so that the copies the unit reads are placed beside the unit and not
at the crossing (``runs/pnr-20.md``). The control block drives the source
data as one copy and reads the voted outputs.

The copies are the scopes ``source_copy[0]`` to ``source_copy[2]`` and their
counterparts, for example
``core.corr_command_link.link.destination_copy[1].received``.

corr_clk sequencing
-------------------

The corr_clk registers are divided by what one upset in them can reach. A
register whose upset can reach another pass, the result map or the code of the
satellite is sequencing and is triplicated with ``voted_register``. Every load
of such a register is computed from the voted value, so a flipped copy agrees
with the vote again on its next clock. A register whose upset stays within the
current pass belongs to the datapath and is a single copy, because every pass
starts it afresh and confirmation reruns the pass. The same holds for the two
registers whose upset can only leave one bit in a code RAM word, which SECDED
corrects.

======================  ===========================  ============  ====  ===========================================
Unit                    Registers                    Class         Bits  Reason
======================  ===========================  ============  ====  ===========================================
``corr_front``          pass sequence: state, lead   triplicated   16    decides whether a pass start or abort is
                        and error counts, start                          taken and whether a pass ends in error
                        and error strobes
                        (``sequencer``)
``replay_merge``        bookkeeping: active, words   triplicated   33    a wrong word count leaves words in a replay
                        left and its end flags,                          FIFO, which shifts every later pass
                        next FIFO, read enables,
                        words reserved, drained
                        (``bookkeeping``)
``code_generator``      load sequence: state, chip   triplicated   85    a wrong generator state or chip count
                        count, G1, G2, word shift                        spoils the code of every later pass
                        register, write address
                        (``load_sequence``)
``corr_core``           pass completion: recorded,   triplicated   11    a wrong entry overwrites another pass's
                        done strobe, map entry                           result
                        (``pass_completion``)
``corr_front``          code RAM ECC counters        triplicated   32    the counts are kept across passes
``code_generator``      encoded word                 datapath      39    the word carries its check bits into the
                                                                         code RAM, so a flip before its write is
                                                                         one bit of a code RAM word, corrected on
                                                                         every read, counted and written back by
                                                                         the scrub like a RAM upset, and a flip
                                                                         after its write is never read
``corr_front``          code RAM scrub engine        datapath            a flip of the word, syndrome or parity
                                                                         register can count a decode that no upset
                                                                         caused and write the word back with one
                                                                         bit flipped, which the next read corrects
``corr_front``          step copies, start copies    datapath            confined to the pass
                        of the carrier, replica and
                        timer, lane flags, wiped
                        samples
``replay_merge``        read pipeline, word buffer,  datapath            confined to the pass, a start clears them
                        gearbox
``carrier_wipe``        phases and stride            datapath            confined to the pass, loaded at each start
``replica_generator``   start phase, code NCO,       datapath            confined to the pass, loaded at each start
                        fetch, delay line
``pass_timer``          block and segment timing     datapath            confined to the pass, the time limit ends a
                                                                         stopped pass
``lane_quadrant``       lanes and shadow chain       datapath            confined to the pass
``corr_core``           pass result                  datapath            confined to the pass
``corr_back``           map entry                    triplicated   9     a wrong entry stores the pass over another
                                                                         pass's result
``corr_back``           pass state, cancel           triplicated   4     a stray store writes another pass's entry
``corr_back``           drain sequencer, crossbar,   datapath            confined to the pass
                        block count
``result_map``          clear sweep, store, port     triplicated   135   a stray clear or read response reaches
                        entry and enables, host                          results or the control block
                        read request, check stage
                        and response
``result_map``          ECC counters and host        triplicated   34    the counts are kept across passes
                        decode flags
transforms,             bin stores, cells, scan      datapath            confined to the pass
accumulators, peak
search
======================  ===========================  ============  ====  ===========================================

The corr_clk side of the command port belongs to the command link and is
classed with it under Triplication.

The copies are named ``copy_a``, ``copy_b`` and ``copy_c`` inside each
``voted_register``, for example
``core.correlator.front.merge.bookkeeping.copy_a``.

Datapath upsets
---------------

Behind the SECDED encoder an upset in the datapath can change one pass at
most. Every pass starts its NCOs, counters, lanes and accumulators afresh from
parameters computed by the control block, and the capture is read through its
SECDED code.

==================================  =====================================================  =================================================
Part                                What one upset can do                                  Why it is covered
==================================  =====================================================  =================================================
decimator, requantizer, packer      change up to four samples before they are encoded,     each lane's segment sums move by at most 48,
                                    for every later pass                                   far below the noise
capture FIFO, SRAM, replay FIFO     flip one bit of a stored word                          corrected by SECDED on every replay
replay merge, gearbox, wipe-off     change or misalign the samples of the rest of          confined to the pass, confirmation reruns it
                                    the pass
carrier NCO                         shift the carrier phase or frequency for the rest of   confined to the pass, confirmation reruns it
                                    the pass
code NCO, chip and period counts    slip the replica or its secondary code for the rest    confined to the pass, the block start does not
                                    of the pass                                            depend on it
replica delay line                  invert one replica sample, seen once by each lane      far below the noise
block and segment timing            move segment boundaries or stop the pass               confined to the pass, the time limit ends a
                                                                                           stopped pass
lanes and shadow chain              change one segment sum of one lane                     confined to the pass, confirmation reruns it
transform and bin store             change one bin of one block                            confined to the pass, confirmation reruns it
accumulator cells                   raise one cell to a false peak (bit 29 makes a noise   confirmation reruns it
                                    cell about 4.6 times the floor)
peak search                         report a wrong peak, cell or bin for the pass          confirmation reruns it
pass parameters in corr_clk         run the wrong window or hypothesis for one pass        the control block keeps its own copy and
                                                                                           confirmation reruns it
SRAM word path and check bits       flip one bit of a word between the SRAM pins and the   the word is decoded again in ``corr_front``
                                    replay FIFO, or of its syndrome and parity
result map code registers           flip one bit of an encoded entry being written or      corrected by the decoder on every read
                                    read
code RAM and result map scrub       count a decode that no upset caused, or write a word   the next read or scrub corrects the word; a wrong
engines                             back with one bit flipped                              word needs a second upset; the ECC counters are
                                                                                           then one off
SRAM controller read data           flip one bit of a word on its way to the decoder       corrected by the decoder; the ECC counter counts
                                                                                           a correction that no stored word needed
==================================  =====================================================  =================================================

A covered upset can still show in the report's bookkeeping, while the
detection, cell, delay, peak and floor stay those of a run without it. A
false candidate adds the confirmation runs that reject it or hold it to
``SEARCH_PROGRESS`` and one to the candidates tried, and ``RESULT_PASS`` can
then name a confirmation entry that holds the same values as the original
pass. A pass that an upset stops is ended by its time limit and sets
``RESULT_STATUS`` bit 3.

Confirmation covers these cases for the following reasons. An upset changes one
run of a candidate at most, and runs without an upset repeat each other
exactly, since they replay the same capture with the same parameters. An upset
in the original pass of a real signal makes the rerun differ, and the third run
then equals the rerun, which is above threshold. The candidate is held with
these clean values and ranked again, and it is reported when it still ranks
first. An upset in the rerun makes the third run equal the original. An upset
that raises a noise cell to a false peak makes the rerun differ, and the rerun
is not above threshold, so the candidate is marked upset and the next one is
tried. A real signal in another pass is therefore still found.

An upset can also lift a pass that is above threshold on its own (a noise
pass, or a second pass of the same signal) over the strongest pass. The lifted
pass is then the first candidate, its rerun differs and its third run equals
the rerun. It is held with its clean values, which rank below the strongest
pass, so the strongest pass is tried next and is confirmed with clean runs.
The report is that of a search without the upset, with two more confirmation
runs and one more candidate tried. The datapath sample found this case
(``runs/seu-10.md``) under the earlier rule, which confirmed the lifted pass
with its rerun's values and reported it.

An upset that lowers the floor of a noise pass is rejected the same way,
because the floor is part of the equality of two runs (:doc:`pass_structure`).

Two cases are not covered. An upset that lowers the ratio of the strongest
pass below threshold, or below that of another pass above threshold, moves it
out of first place. The search then reports no detection or the other pass,
whose clean runs confirm it. Samples changed ahead of the SECDED encoder stay
in the capture and are not removed by a rerun, although their effect is
negligible.

Single-upset campaign
~~~~~~~~~~~~~~~~~~~~~

The campaign flips every protected register bit once and one bit of every
protected RAM word once, each at a random time, in a capture and search of
the size of the search_short scenario (58,520 words, two blocks a pass, two
windows under two hypotheses, a detected satellite and its confirmation). The
protected flips are made in the Verilator testbench through VPI, and the
datapath sample through hierarchical names (Datapath sample below).

The register list is taken from a netlist that yosys writes from the RTL after
``proc``, so every flip-flop keeps its RTL name. It is elaborated with the
testbench's parameters, so that registers sized by ``WATCHDOG_TICK`` and
``PASS_TIME_LIMIT`` have their simulated widths. ``doc/protection_classes.csv``
gives each flip-flop and memory exactly one class by hierarchical pattern, in
which ``*`` stays within one name component and ``**`` crosses components.
``scripts/seu_flops.py`` fails when a flip-flop or memory matches no pattern or
two, and ``make seu-classes`` runs it on the synthesized netlist in CI.
``[!c]`` matches one character other than ``c``: the links' pattern
``core.*_link.[!c]**`` leaves out the links' counter reset copies
(``counter_reset_copies``), which the pattern of every reset copy unit
classes.

======================  ===================================================================
Class                   Flipped as
======================  ===================================================================
``triplicated``         a register bit, with the other two copies found by name
``io_register``         a register bit, like a triplicated one
``secded_ram``          one bit of every word, decodes of the flipped word counted
``datapath``            a sample of register and RAM bits, one a run, recorded and not judged
======================  ===================================================================

The copies of a triplicated register are the names that are equal once
``copy_a``, ``copy_b`` and ``copy_c``, ``chain_a`` to ``chain_c``, or the index of a
``NAME_copy[0]`` to ``NAME_copy[2]`` scope is replaced. A register classed
triplicated without two such copies is reported as a failed flip.

The SRAM words of the capture are flipped in the behavioural SRAM model, and
the FIFO words, code RAM words and result map entries in the block RAM arrays.
A flip is applied between clocks of the memory's read port. The testbench
counts every decode of a word that differs from what was written (an SRAM read
that differs from the model's capture word, a replica or scrub read of a
flipped code RAM word before it is rewritten, a read of a flipped result map
entry before it is rewritten). A flipped FIFO word reaches the SRAM or the
replay decoder with its flip, so it is counted there or not at all.

The campaign starts with a golden run without flips, whose register results, map
words, status, interrupt and ECC counters are kept. A run passes when all of
the following hold:

* every check of the testbench passes, which compares the search with the C++
  model, and the run ends with its pass line before its time limit,
* the results equal those of the golden run, and each ECC counter equals the
  golden count plus the decodes of flipped words counted in the testbench,
* after each register flip the three copies agree again within 256 clocks of
  the register's clock, watched clock by clock,
* the next flip of a run comes only after the previous one is corrected, and
  the run lasts at least one bound after its last flip.

Register flips are spaced one bound and 1 us apart, so several share one run.
The first flip of a run waits for the release of its domain's reset, the
second for the PPS edge, and a quarter of the others for the next load of the
flipped register or the next edge of a command or map handshake. A flip whose
event does not come within 200 us, or whose register does not load within 2,000
clocks, is made then.

The count of register bits the campaign flips is taken from the same list as
the netlist count of the triplicated and I/O-register classes, and the
campaign fails when a name of the list is not found in the simulation, so
that no bit is left out. Only the variables that share a name with a protected
register are opened to VPI, because an opened variable is no longer optimized
and the logic that reads it is evaluated at every time step.

Datapath sample
~~~~~~~~~~~~~~~

The datapath sample runs in a testbench of its own, which flips each datapath
register and RAM word through its hierarchical name instead of VPI.
``scripts/seu_flops.py`` writes one block for each variable into an include
of that testbench. The logic that reads a variable opened to VPI is evaluated
at every time step, and the lane adders and the SECDED trees behind the
datapath registers made the golden run about three times as long that way
(``runs/seu-10.md``).

The list of datapath bits is taken from a second netlist in which every
memory keeps its declared words, because ``memory_share`` widens an array
written a word at a time in one clock to a power of two, and the added words
have no counterpart in the simulator (``replica_source.phase [1:4]`` becomes
eight words). In this list a register is named after the variable it is
written to rather than after a port of another module that it drives
(``core.correlator.front.advance``, not the ``advance`` port of one lane
quadrant). A word of an unpacked array register is named with its index
(``core.correlator.front.wiped_i[3]``), because the netlist puts the left word
of such an array at the top of one flat net. A bit counts from the least
significant bit of its register or word, and a RAM word from the lowest
index.

The sample is shared out over five groups. Half of a group's share is drawn
uniformly over its bits, which the accumulator cells and bin stores dominate,
and half over its register and RAM names in turn, so that small control
registers are reached as well.

================  ===================================================  =====
Group             Registers and RAMs                                   Share
================  ===================================================  =====
``lanes``         ``core.correlator.lanes[*]``: input registers,       25 %
                  group pipeline, lane and clock sums, shadow chain
``accumulators``  ``core.correlator.back.unit[*].accumulator``:        20 %
                  cells, drift table, update and scan pipeline
``transforms``    ``core.correlator.back.quadrant[*].transform``: bin  20 %
                  store, butterflies, magnitudes
``ncos``          ``core.correlator.front.wipe`` (carrier NCO) and     15 %
                  ``core.correlator.front.replica_source`` (code NCO,
                  start phase, code window, replica delay line)
``other``         every other datapath register and RAM                20 %
================  ===================================================  =====

Each bit is flipped once, in a run of its own, at a random time of the search
for a corr_clk bit, of the capture for an fe_clk bit, and of either for the
other clocks. Before the draws every register and RAM of the list is looked
up once at its highest bit. The campaign fails when one of them is not found,
when a drawn bit is not found or not flipped, or when a run ends without its
result line.

A datapath flip is recorded and not judged. Each flip is reported with what
it changed, in the kinds below. A flip that changes the report must be one of
the cases that confirmation does not cover (Datapath upsets above), or it is a
fault.

===============  ===========================================================
Kind             Changed
===============  ===========================================================
map only         pass entries of the result map
bookkeeping      ``RESULT_PASS``, ``SEARCH_PROGRESS`` or ``RESULT_STATUS``
                 bits other than valid and detected
report           ``RESULT_STATUS`` valid or detected, ``RESULT_DELAY``,
                 ``RESULT_FREQUENCY``, ``RESULT_PEAK``, ``RESULT_FLOOR_LOW``,
                 ``RESULT_FLOOR_HIGH`` or ``RESULT_CELL``
irq or ecc       ``STATUS``, ``IRQ_STATUS``, the interrupt lines or an ECC
                 counter, with the report unchanged
no results       the search did not finish
===============  ===========================================================

``make seu`` runs the whole protected campaign in up to 12 parallel
simulations (``SEU_JOBS``), ``make seu-sample`` runs 36 register flips and 360
RAM word flips drawn at random, and ``make seu-datapath`` flips
``SEU_DATAPATH`` datapath bits (200 unless set). Each prints its seed
(``SEU_SEED`` repeats a draw).
