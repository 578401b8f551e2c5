Interface
=========

The engine is controlled over one of two SPI slave ports by a cold-redundant
pair of flight computers. Everything the host sees is a 32-bit register at a
16-bit word address.

Pins
----

Pin numbers and banks are listed in ``constraints/pins.csv``, which is the one
source of the constraint file. The ports are:

================================  ======  ====  ========  ================================
Port                              Dir     Bank  Standard  Function
================================  ======  ====  ========  ================================
``fe_clk``                        in      0     LVCMOS18  40.92 MHz front-end clock (PCLK)
``fe_i[2:0]``, ``fe_q[2:0]``      in      0/1   LVCMOS18  3-bit I and Q codes
``pps``                           in      0/1   LVCMOS18  pulse per second, rising edge
``osc_clk``                       in      7     LVCMOS33  25 MHz oscillator (GPLL input)
``sram_a_clk``                    out     6/7   LVCMOS33  forwarded SRAM clock, inverted
``sram_a_addr[20:0]``             out     6/7   LVCMOS33  word address
``sram_a_dq[35:0]``               inout   6/7   LVCMOS33  data
``sram_a_ce_n``                   out     6/7   LVCMOS33  chip enable
``sram_a_we_n``                   out     6/7   LVCMOS33  read/write (low writes)
``sram_a_adv_ld_n``               out     6/7   LVCMOS33  load new address
``sram_a_oe_n``                   out     6/7   LVCMOS33  output enable
``sram_a_bw_n[3:0]``              out     6/7   LVCMOS33  byte write enables
``sram_b_*``                      ..      2/3   LVCMOS33  SRAM B, the same set
``spi_a_sck``, ``spi_a_cs_n``     in      4     LVCMOS33  port A clock and select
``spi_a_mosi`` / ``spi_a_miso``   in/out  4     LVCMOS33  port A data
``spi_b_*``                       ..      4     LVCMOS33  port B, the same set
``irq_a``, ``irq_b``              out     4     LVCMOS33  interrupt to each computer, high
``reset_n``                       in      4     LVCMOS33  board reset, low
================================  ======  ====  ========  ================================

SPI frame
---------

Each port is an SPI mode 0 slave (data changes on the falling SCK edge and is
sampled on the rising edge, MSB first) with SCK at most 5 MHz. A frame is
exactly 14 bytes with ``cs_n`` low throughout. MISO is driven low while
``cs_n`` is high.

The port samples its pins in ctrl_clk, so the host must keep to the limits
below at the pins. They are derived in :doc:`clocks_resets` (SPI budget).

============================================  ===============================================
Quantity                                      Limit
============================================  ===============================================
SCK frequency                                 at most 5 MHz
SCK high time                                 at least 22.9 ns
SCK low time                                  at least the longest MISO delay below, the
                                              board flight both ways and the host's setup
MOSI setup and hold at a rising SCK edge      at least 2.6 ns and 22.9 ns
falling ``cs_n`` to the first rising SCK      at least 22.9 ns
edge, and last rising SCK edge to rising
``cs_n``
``cs_n`` high time between frames             at least 20.3 ns
MISO change after a falling SCK edge          44.0 to 70.4 ns
MISO low after a rising ``cs_n`` edge         44.0 to 70.4 ns
============================================  ===============================================

A shorter ``cs_n`` high time can be missed by the port, which then joins the
two frames into one frame of another length, and both are lost. The first MISO
bit of a frame reads 0 only when the host samples it after the MISO low delay
of the previous frame's rising ``cs_n`` edge. With the shortest ``cs_n`` high
time and lead it can still carry the previous frame's last bit, so a host that
checks byte 0 must leave 77 ns, the SCK low time of the budget, from a rising
``cs_n`` edge to the first rising SCK edge of the next frame.

======  ======================  =================================
Byte    MOSI                    MISO
======  ======================  =================================
0       command                 0x00
1       address [15:8]          0x00
2       address [7:0]           0x00
3 - 6   write data, MSB first   0x00
7       CRC of bytes 0 to 6     0x00
8       don't care              status
9 - 12  don't care              read data, MSB first
13      don't care              CRC of MISO bytes 8 to 12
======  ======================  =================================

The command is 0x57 for a write and 0x52 for a read. The CRC is CRC-8 with
polynomial 0x07, initial value 0xFF, no reflection and no final XOR. A frame
whose CRC is wrong, or whose command is neither value, changes nothing, returns
status bit 0 set and read data 0, and is counted in the port's CRC errors.

Every ``cs_n`` low period is a frame, apart from one that began before the
control domain left reset (:doc:`clocks_resets`, Ports during reset). A frame
of another length changes nothing and is counted in the port's frame errors. It
is also counted as a CRC error when its bytes 0 to 7 arrived with a wrong CRC or
command.

A read is performed when byte 7 has been checked, and its data are returned in
bytes 9 to 12 of the same frame. A write takes effect at the end of a good
14-byte frame (the rising edge of ``cs_n``), and only if the port still owns the
engine then.

The status byte is set when byte 7 has been checked:

=====  ====================================================================
Bit    Meaning
=====  ====================================================================
0      CRC or command error in this frame
1      this port owns the engine
2      this port does not own the engine, and the frame is dropped
3      read not served (data 0), because the address is not mapped or a
       result map read could not start
7:4    0
=====  ====================================================================

Bits 1 and 2 follow ownership on every frame, whatever its command and CRC.

Port ownership
--------------

Port A owns the engine after reset. Only the owner's writes take effect and
only the owner's reads return data. A frame from the other port changes
nothing, and its status has bit 1 clear and bit 2 set, with read data 0. CRC
and frame errors are counted on both ports, owner or not, and a CRC error sets
status bit 0 beside bit 2.

The watchdog runs from reset. The owner must write the key 0x5AFED06E to
``WATCHDOG_KEY`` at least once every ``WATCHDOG_TIMEOUT`` milliseconds. When
the watchdog expires, ownership passes to the other port, ``FAILOVER`` is set
in ``IRQ_STATUS``, and the watchdog restarts. Ownership passes back the same
way, so a computer that is working gains control within one timeout whichever
port it uses and whatever state the other port is in. The timeout cannot be
disabled, and a write of 0 to ``WATCHDOG_TIMEOUT`` is ignored. A new timeout
counts from the last restart, so a value below the time since then expires at
the next millisecond.

Registers
---------

Addresses are word addresses. Reserved bits read 0 and ignore writes.
Unmapped addresses read 0 with status bit 3 set. ``COMMAND`` and
``WATCHDOG_KEY`` read 0.

===============  ========================  ======  ==============  ==========================================
Address          Name                      Access  Reset           Fields
===============  ========================  ======  ==============  ==========================================
0x0000           ``ID``                    RO      0xB31A0001      engine identifier
0x0001           ``STATUS``                RO                      see below
0x0002           ``COMMAND``               WO                      [0] capture, [1] search, [2] abort
0x0003           ``DOMAIN_RESET``          RW      0               [0] fe_clk, [1] sram_clk, [2] corr_clk,
                                                                   each held in reset while 1
0x0004           ``IRQ_STATUS``            RW1C    0               [0] search done, [1] capture done,
                                                                   [2] failover, [3] error
0x0005           ``IRQ_ENABLE``            RW      0x7             same bits
0x0008           ``WATCHDOG_KEY``          WO                      write 0x5AFED06E to restart the watchdog
0x0009           ``WATCHDOG_TIMEOUT``      RW      1000            [15:0] milliseconds, 0 ignored
0x0010           ``G2_INIT``               RW      0               [12:0] G2 start state, bit 12 is stage 1
0x0011           ``DOPPLER``               RW      0               [15:0] signed Hz, predicted Doppler
0x0012           ``NH_PATTERN``            RW      0               [19:0] secondary code, bit i is chip i
0x0013           ``PRED_DELAY``            RW      0               [23:0] signed samples, ``d_p``
0x0014           ``PRED_NH_INDEX``         RW      0               [4:0] secondary index ``n_p`` (0 to 19)
0x0015           ``THRESHOLD``             RW      0x1AB0          [15:0] detection ratio, unsigned Q4.12
0x0016           ``REQUANT_THRESHOLD``     RW      95              [7:0] 2-bit magnitude threshold
0x0018           ``CAPTURE_WORDS``         RW      0x400000        [22:0] words to capture and replay,
                                                                   1 to 0x400000, a search replays the
                                                                   count written before its command
0x0019           ``BLOCKS_PER_PASS``       RW      142             [7:0] blocks in a pass, 1 to 255
0x001A           ``WINDOW_FIRST``          RW      0               [6:0] first window searched
0x001B           ``WINDOW_COUNT``          RW      84              [6:0] windows searched
0x001C           ``HYPOTHESIS_MASK``       RW      0xF             [3:0] hypotheses searched
0x0020           ``RESULT_STATUS``         RO      0               [0] valid, [1] detected, [2] upset seen,
                                                                   [3] time or run limit, [15:8] candidates
                                                                   tried
0x0021           ``RESULT_DELAY``          RO      0               signed, units of 1/16 sample, reported
                                                                   code phase
0x0022           ``RESULT_FREQUENCY``      RO      0               signed, units of 0.5 Hz
0x0023           ``RESULT_PEAK``           RO      0               peak of the reported cell
0x0024           ``RESULT_FLOOR_LOW``      RO      0               floor [31:0]
0x0025           ``RESULT_FLOOR_HIGH``     RO      0               [15:0] floor [47:32]
0x0026           ``RESULT_CELL``           RO      0               [7:0] cell, [13:8] bin,
                                                                   [17:16] hypothesis, [24:18] window,
                                                                   [31:25] 0
0x0027           ``RESULT_PASS``           RO      0               [8:0] map entry of the reported values
0x0028           ``SEARCH_PROGRESS``       RO      0               [8:0] passes and confirmation runs
                                                                   finished, failed ones included,
                                                                   [24:16] pass errors
0x0030           ``CAPTURE_STATUS``        RO      0               see below
0x0031           ``CAPTURE_COUNT``         RO      0               [22:0] words written to SRAM
0x0040           ``ECC_SRAM_A``            RO      0               [15:0] corrected, [31:16] uncorrectable
0x0041           ``ECC_SRAM_B``            RO      0               the same for SRAM B
0x0042           ``ECC_CODE_RAM``          RO      0               the same for the code RAM
0x0043           ``ECC_RESULT_MAP``        RO      0               the same for the result map
0x0044           ``SPI_ERRORS``            RO      0               [7:0] port A CRC, [15:8] port A frame,
                                                                   [23:16] port B CRC, [31:24] port B frame
0x1000 + 4e + k  ``RESULT_MAP``            RO                      entry ``e`` (0 to 511), word ``k``
===============  ========================  ======  ==============  ==========================================

Counters saturate at their all-ones value and are cleared by a reset of the
control domain only. The ECC counters keep every count through a reset of the
domain that counts them, whether from ``DOMAIN_RESET``, a failed pass or an
abort. Counts of the code RAM and the result map made shortly before a PLL
lock loss can be lost, because lock loss also clears the ECC counters in the
corr_clk domain. The SRAM counters keep running through a lock loss.

``STATUS``:

=====  ===========================================
Bit    Meaning
=====  ===========================================
0      capture valid
1      capture in progress
2      search in progress
3      search done since the last search command
4      satellite detected (the last search)
5      front-end clock lost now
6      front-end clock irregular during the last capture
7      PLL locked
8      owner port (0 is A, 1 is B)
=====  ===========================================

``CAPTURE_STATUS``:

=====  ===========================================
Bit    Meaning
=====  ===========================================
1:0    0 idle, 1 armed, 2 writing, 3 done
2      complete
3      ended by front-end clock loss
4      ended by a reset or PLL lock loss
5      irregular front-end clock seen
=====  ===========================================

Commands
--------

A write to ``COMMAND`` with bit 0 set starts a capture, and one with bit 1 set
starts a search of the current capture (:doc:`pass_structure`). A command is
refused, with nothing changed but the error bit of ``IRQ_STATUS``, in these
cases:

* capture and search in one write,
* a capture or search command while a capture or search runs,
* a search while capture-valid is clear,
* a capture with ``CAPTURE_WORDS`` of 0 or above 0x400000,
* a search with ``BLOCKS_PER_PASS`` of 0.

Writes to the configuration registers (0x0010 to 0x001C) are ignored while a
capture or search runs. ``DOMAIN_RESET``, ``IRQ_ENABLE`` and
``WATCHDOG_TIMEOUT`` can be written at any time.

A capture clears capture-valid, ``CAPTURE_STATUS`` and ``CAPTURE_COUNT``.
``CAPTURE_STATUS[1:0]`` reads armed from the command until the first word
reaches the SRAMs and done once the capture has ended. The end of a capture
raises the capture done interrupt, and a capture that did not complete raises
the error interrupt as well. ``CAPTURE_STATUS`` and ``CAPTURE_COUNT`` are final
once ``CAPTURE_STATUS[1:0]`` reads done.

The front end is armed later than ``CAPTURE_STATUS`` shows. The control block
passes the capture command to the sram_clk domain by a four-phase handshake,
and only when that has completed does it send the arm to the fe_clk domain.
There the arm becomes valid one fe_clk edge after the request has passed its
synchronizer, and a PPS edge is taken when its first sample in fe_clk falls on
that edge or a later one. From the rising ``cs_n`` edge of the command to the
last fe_clk edge before that one, this path takes at most 19 ctrl_clk, 8
sram_clk and 2 fe_clk periods (496 ns), counting one period of synchronizer
uncertainty at each crossing, and at least 16, 6 and 1 periods (394 ns). A PPS
edge 0.5 us or more after the rising ``cs_n`` edge therefore starts the
capture. An earlier edge can be missed, and the capture then starts at the next
PPS edge.

A capture that ends early, once the front end is armed, reads done after the
times below. Each of these ends takes the same last steps. The sequencer
requests an fe_clk reset and holds the request for 32 ctrl_clk periods. It
stops the SRAM side, or, when the sram_clk domain is in reset, takes the
snapshot that this domain sends in its reset with the capture's tag and the
words written. Either answer arrives within the hold, and ``CAPTURE_STATUS``
reads done 33 periods after the request. The interrupt pin follows 2 ctrl_clk
periods after that.

==========================  ============================  ====================  ================
Cause                       Measured from                 ``CAPTURE_STATUS``    Interrupt pin
                                                          reads done
==========================  ============================  ====================  ================
abort                       rising ``cs_n`` edge of the   0.76 to 0.78 us       none
                            frame
``DOMAIN_RESET`` bit 0      rising ``cs_n`` edge of the   0.97 to 1.03 us       1.01 to 1.07 us
                            frame
``DOMAIN_RESET`` bit 1      rising ``cs_n`` edge of the   0.87 to 0.92 us       0.91 to 0.96 us
                            frame
front-end clock loss        last rising fe_clk edge       2.74 to 2.76 us       2.78 to 2.80 us
==========================  ============================  ====================  ================

The frame end is found 2 to 3 ctrl_clk periods after the rising ``cs_n`` edge.
An abort reaches the request 3 periods later, so it reads done 38 to 39 periods
after the edge. A ``DOMAIN_RESET`` write takes 3 periods to the register of the
reset request. The fe_clk domain (bit 0) or the sram_clk domain (bit 1) then
takes 6 to 7 periods of its own clock through its reset synchronizer (3 stages,
with up to one period of uncertainty), its source copy, its two stages of reset
copies and the register of its in-reset level. The level crosses back through 2
ctrl_clk stages with up to one period of uncertainty, and the sequencer takes
it and makes the request in 2 more. That gives 41 to 43 ctrl_clk periods and 6
to 7 periods of the reset domain's clock. A clock loss is declared after the
Gray count of fe_clk cycles has passed its 2 synchronizer stages, with up to
one period of uncertainty, and then stayed unchanged for 100 ctrl_clk periods.
The loss is registered in the next period, and the sequencer takes it and makes
the request in 2 more, which gives 137 to 138 periods.

A search clears the result registers, ``SEARCH_PROGRESS`` and ``STATUS`` bits 3
and 4. Its end sets ``RESULT_STATUS`` bit 0 and raises the search done
interrupt. Each pass error raises the error interrupt. ``RESULT_STATUS`` bit 3
is set when a pass time limit expired, when a command was dropped by a domain
in reset, or when confirmation stopped at its run limit with a candidate left.

An abort (bit 2) does nothing while neither a capture nor a search runs.
During a capture it resets the fe_clk domain and stops the SRAM side, and
``CAPTURE_STATUS`` then reads done with no cause bit. During a search it sends
a pass abort and a stop if a pass is running, and then resets the sram_clk and
corr_clk domains, which empties the replay FIFOs. ``RESULT_STATUS`` bit 0 stays
clear, and an aborted search leaves the result registers as they stood. An
abort raises no interrupt.

The owner's interrupt pin is high while a bit of ``IRQ_STATUS`` is set whose
``IRQ_ENABLE`` bit is set, and the other port's pin is low.

Result map
----------

Result map entries have four words:

====  ============================================================
Word  Content
====  ============================================================
0     peak
1     floor [31:0]
2     [15:0] floor [47:32], [23:16] cell, [29:24] bin, [30] pass
      error, [31] valid
3     [0] corrected on this read, [1] uncorrectable on this read
====  ============================================================

Entry ``84 h + w`` holds the pass of hypothesis ``h`` and window ``w``.
Entries 336 to 511 hold confirmation runs in the order they were made.

A read of ``RESULT_MAP`` fetches one word through the corr_clk domain. The
result map returns the word five corr_clk cycles after the request reaches
that domain, or six when a pass writes the map in the same cycle, so the
crossings and the map together take well under one SPI byte. When the
read cannot start, because the corr_clk domain is in reset or an earlier map
read is still in progress, it returns 0 with status bit 3 set, except before
a search's code load has finished (below). A read whose
data have not arrived by the last rising SCK edge of byte 8 returns 0 with
status bit 3 clear.

A search command clears all 512 entries before its first pass, so every entry
reads 0 (valid clear) until its pass writes it, and the entry of a pass that
fails twice stays clear. The clear takes 512 corr_clk cycles (6.8 us) and runs
alongside the longer code load that precedes the first pass. Until that code
load has finished, a read of ``RESULT_MAP`` returns 0 with status bit 3 clear
and does not reach the map, also while the corr_clk domain is in reset, and a
corr_clk reset makes the search clear the map again. A search aborted in that time leaves map reads at 0 until a later search
has cleared the map. At any other time the entries keep their contents through a
corr_clk reset.

A clear that has reached the corr_clk domain always finishes. A reset of that
domain holds it, and it continues from the entry it had reached when the reset
ends. While it runs, a map read returns 0. This matters after ``reset_n``,
which resets the control block as well, so that the search and its record of the
clear are lost and nothing would order the clear again. After a ``reset_n``
between a search command and the end of its code load, map reads therefore
return the earlier search's entries if the clear command had not yet reached the
corr_clk domain, and 0 for every entry if it had.

Concurrent requests
-------------------

==========================================  ==============================================================
Requests that meet                          Outcome
==========================================  ==============================================================
an event and a host clear of the same       The bit stays set.
``IRQ_STATUS`` bit in one cycle
a watchdog restart and its expiry in one    The restart wins, and ownership stays.
cycle
capture and search bits in one write        The command is refused.
capture or search bit together with the     While nothing runs the command is taken and the abort does
abort bit                                   nothing. While a capture or search runs the command is refused
                                            and the abort acts.
a capture command during a search, or a     The command is refused.
search command during a capture
``DOMAIN_RESET`` during a capture           Bit 0 or 1 ends the capture with ``CAPTURE_STATUS`` bit 4. Bit
                                            2 does not touch a capture.
``DOMAIN_RESET`` during a search            Bit 1 or 2 fails the pass in progress, which is recovered by
                                            the pass time limit. Bit 0 does not touch a search.
an abort and the end of a capture or        An abort that arrives once the SRAM side has reported the
search                                      capture complete, or once a candidate is confirmed, is
                                            ignored, and the capture or search ends normally.
a host map read and a pass writing its      The read is deferred by one clock, so it returns the old or the
entry                                       new entry whole, never a mix.
a host map read and the map clear of a      The read returns 0, the value of a cleared entry.
search
a watchdog expiry during the owner's        Ownership passes. A write in that frame is dropped, because
frame                                       ownership is checked at the end of the frame.
a configuration write during a capture or   The write is ignored.
search
frames on both ports at once                Only the owner's frame acts.
a scrub write-back and a functional write   The write-back is dropped (:doc:`protection`). The code RAM,
to the same word                            the result map and the SRAMs are scrubbed.
a result map scrub write-back and a host    The write-back is dropped, the read returns the corrected
map read of the same entry                  entry, and the entry is written back on a later walk.
``reset_n`` and the map clear of a search   The clear finishes after the reset, and map reads return 0
                                            until it has (see Result map).
a code RAM scrub write-back and a replica   The write-back is dropped, and the word is written back on a
read of the same word                       later walk.
an ECC count and a control reset            The reset wins.
==========================================  ==============================================================
