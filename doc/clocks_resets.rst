Clocks and resets
=================

Clocks
------

==========  ======================================  ==========  ===============================================
Clock       Source                                  Frequency   Logic
==========  ======================================  ==========  ===============================================
fe_clk      ``fe_clk`` pin (PCLK, top bank)         40.92 MHz   capture unit, PPS synchronizers
sram_clk    PLL CLKOS                               120 MHz     both SRAM controllers, forwarded SRAM clocks
corr_clk    PLL CLKOP, also the PLL feedback        75 MHz      correlator front, lanes, transforms,
                                                                accumulators, peak search, code RAM, result map
ctrl_clk    PLL CLKOS2                              50 MHz      control block, SPI ports, front-end clock
                                                                monitor
==========  ======================================  ==========  ===============================================

The PLL runs its VCO at 600 MHz from the 25 MHz oscillator and divides it by
8, 5 and 12. The front-end clock is independent of the PLL.

Clock crossings
---------------

Every crossing uses one of the generic modules ``async_fifo`` (Gray pointers),
``cdc_handshake`` (four-phase, payload held stable while requested),
``sync_bit`` or ``reset_sync``. A script reads the routed design, lists every
path between two domains and checks it against the bound below. The bound is
the period of the faster clock for Gray pointers, two destination periods for a
held payload and one destination period for a synchronized bit.

===================  ===================  ==========================================  ======================  ========
From                 To                   Signals                                     Method                  Bound
===================  ===================  ==========================================  ======================  ========
fe_clk               sram_clk             capture words                               ``async_fifo`` 512x36   8.33 ns
sram_clk             corr_clk             replay words of SRAM A and of SRAM B        two ``async_fifo``      8.33 ns
                                                                                      512x36
ctrl_clk             fe_clk               capture arm, word count, requantization     ``cdc_handshake``       48.9 ns
                                          threshold
ctrl_clk             sram_clk             capture start, replay start, stop, word     ``cdc_handshake``       16.7 ns
                                          count
ctrl_clk             corr_clk             code load, pass start and parameters,       ``cdc_handshake``       26.7 ns
                                          abort, result map read
fe_clk               ctrl_clk             capture state and word count                ``cdc_handshake``       40.0 ns
sram_clk             ctrl_clk             capture count and completion, replay        ``cdc_handshake``       40.0 ns
                                          state, ECC counters
corr_clk             ctrl_clk             code ready, pass result, result map read    ``cdc_handshake``       40.0 ns
                                          data, ECC counters
fe_clk               ctrl_clk             ``fe_toggle`` (fe_clk divided by 8)         ``sync_bit``            20.0 ns
ctrl_clk             fe, sram, corr_clk   domain reset requests                       ``reset_sync``          one
                                                                                                              period
PLL lock             sram_clk, corr_clk,  lock                                        ``reset_sync``,         one
                     ctrl_clk                                                         ``sync_bit``            period
``reset_n`` pin      every domain         board reset                                 ``reset_sync``          one
                                                                                                              period
``pps`` pin          fe_clk               PPS                                         three ``sync_bit``      I/O cell
                                                                                      chains
SPI pins             ctrl_clk             ``sck``, ``cs_n``, ``mosi``                 ``sync_bit``, SCK       I/O cell
                                                                                      oversampled
===================  ===================  ==========================================  ======================  ========

Each ``async_fifo`` also passes its in-reset state between its two sides
through its own synchronizers. Status from the fe_clk, sram_clk and corr_clk
domains crosses as snapshots, the source sending its current status vector
whenever its handshake is free. SCK is at most 5 MHz, so ctrl_clk samples each
SCK phase at least five times.

Triplicated signals cross as three separately synchronized copies and are voted
in the receiving domain. A voter output can glitch and must not reach a
synchronizer.

SRAM I/O budget
---------------

Each SRAM is a pipelined no-turnaround part of 2M x 36. Its clock is forwarded
inverted through an ``ODDRX1F`` output, so the SRAM samples address and
controls on the falling edge of sram_clk. Address, controls and write data
leave from output registers in the I/O cells, and read data enter input
registers in the I/O cells one sram_clk cycle later than an in-phase design
would capture them. The budget assumes a 200 MHz-class part, and each figure
taken from it is marked as assumed.

The table of this budget is not yet written.

Resets
------

Each domain has one reset, asserted and released synchronously in that domain
by ``reset_sync``. It runs three synchronizer chains and votes them two of
three, and it powers up in reset. Every flip-flop of a domain therefore enters
and leaves reset on the same clock edge.

The reset is asserted synchronously, not asynchronously, because an
asynchronous assertion lands at any point of a clock period. Registers that
drive RAM address, data and write enable would then leave their values at
different times, and a write in progress could tear in the result map (which
keeps its contents through resets) or in an SRAM.

A synchronous reset needs its clock. A domain whose clock has stopped enters
reset at the first edges of the returning clock, and nothing in it moves
before then.

================  ===================================================================
Domain            Reset sources
================  ===================================================================
fe_clk            ``reset_n``, ``DOMAIN_RESET`` bit 0, front-end clock loss
sram_clk          ``reset_n``, ``DOMAIN_RESET`` bit 1, PLL lock loss, pass time limit
corr_clk          ``reset_n``, ``DOMAIN_RESET`` bit 2, PLL lock loss, pass time limit
ctrl_clk          ``reset_n``
================  ===================================================================

A reset of one domain alone has the following effect.

================  ==============================  ===============================  ===========================================
Domain            Lost                            Kept                             Effect on a capture or pass in progress
================  ==============================  ===============================  ===========================================
fe_clk            capture state, decimator and    the ``fe_toggle`` divider,       the capture ends, ``CAPTURE_STATUS``
                  packer pipelines, PPS           capture-valid, SRAM contents     bit 3 (clock loss) or bit 4 (reset)
                  synchronizers, capture FIFO
sram_clk          controller state, capture and   SRAM contents, capture-valid     a capture ends with ``CAPTURE_STATUS``
                  replay FIFO contents                                             bit 4, a pass stops and its time limit
                                                                                   expires
corr_clk          replay FIFO contents, every     result map contents,             the pass stops and its time limit expires
                  correlator and accumulator      capture-valid
                  state, code loaded
ctrl_clk          every register, ownership,      SRAM contents                    only with ``reset_n``, which resets every
                  capture-valid, counters                                          domain
================  ==============================  ===============================  ===========================================

The ECC and SPI error counters seen by the host are kept in the control block
and are cleared only by a reset of the control domain. ``CAPTURE_COUNT`` gives
the words written to the SRAMs when a capture ends early.

An SRAM write that has started finishes before its controller is reset. The
late-write data of a cycle already issued is driven on the SRAM's second
following edge as usual, and the controller starts no new cycle while it is in
reset (``ce_n`` high).

Ports during reset
------------------

No port accepts a transfer while the logic behind it is in reset.

=============================  ============================================================================
Port                           While the logic behind it is in reset
=============================  ============================================================================
SPI ports                      Nothing is accepted. A frame is taken only from a ``cs_n`` falling edge seen
                               after the control domain has left reset.
``async_fifo`` write side      ``wr_in_reset`` is set and no word is written.
``async_fifo`` read side       ``rd_in_reset`` is set and the FIFO reads as empty.
``cdc_handshake``              A pending request is withdrawn and ``src_dropped`` pulses. Nothing is
                               delivered twice.
result map read                The read returns 0.
SRAM pins                      A started write finishes, then ``ce_n`` stays high.
=============================  ============================================================================

A capture command whose handshake is dropped because the fe_clk or sram_clk
domain is in reset ends the capture at once with ``CAPTURE_STATUS`` bit 4 (bit
3 when the front-end clock is lost) and a count of 0. A pass start or code load
dropped because the corr_clk domain is in reset lets the pass time limit
expire. A command sent after its domain has left reset is accepted, and one
whose request meets the reset is dropped as above.

Asynchronous FIFOs
------------------

Each ``async_fifo`` is one reset unit for both of its domains. A reset on
either side, of any length, holds both sides in reset until both have seen it.
The write side accepts nothing meanwhile. A capture whose capture FIFO is reset
ends, and a pass whose replay FIFO is reset stops until its time limit
expires. A reset of one side therefore never leaves the other side with
a pointer that was never a Gray value or with stale words from before the
reset.

Capture valid
-------------

Capture-valid is cleared when a capture command starts a capture and is set
when all ``CAPTURE_WORDS`` words have been written to the SRAMs. A search
command is refused while it is clear. Later resets of the fe_clk, sram_clk or
corr_clk domain leave it set whatever their source, because the SRAMs keep the
capture through them. A capture that ends early
leaves it clear. A reset of the control domain clears it.

PLL lock loss
-------------

Loss of PLL lock holds the sram_clk and corr_clk domains in reset until lock
returns. A capture in progress ends with ``CAPTURE_STATUS`` bit 4, and a pass
in progress stops and its time limit expires. ``STATUS`` bit 7 shows the lock.

The control domain is reset by ``reset_n`` only, so that it records the
aborted capture and keeps ownership and the search position through a lock
loss. Its own clock comes from the same PLL and can run off frequency while the
PLL is unlocked, so the watchdog and the pass time limit are only as accurate
as that clock during a lock loss.

Front-end clock loss
--------------------

The monitor in ctrl_clk watches ``fe_toggle``, fe_clk divided by 8. The divider
is never reset, so the monitor sees the clock return whatever state the fe_clk
domain is in. When no toggle arrives for 2 us (100 ctrl_clk cycles) the
front-end clock is declared lost and the fe_clk domain is held in reset. The
loss clears after 16 consecutive toggles. ``STATUS`` bit 5 shows the loss.

A capture in progress ends at the declaration with ``CAPTURE_STATUS`` bit 3 and
the number of words written. The sram_clk side ends it, so nothing waits on
fe_clk. A front end that starts after the FPGA is a loss until its toggles arrive. A
host fe_clk reset does not stop the divider and is not a loss.

The monitor also counts fe_clk cycles in every 10 us window (500 ctrl_clk
cycles), in which 409.2 are expected. A window counting fewer than 408 or more
than 411 cycles marks the capture as irregular (``CAPTURE_STATUS`` bit 5 and
``STATUS`` bit 6). This catches gaps too short to be declared a loss, which
would otherwise shift every later sample of the capture.
