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
exactly 14 bytes with ``cs_n`` low throughout. A frame of any other length
changes nothing and sets the port's frame error flag.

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
status with the CRC error bit set and read data 0, and sets the port's CRC
error count. A write takes effect when byte 7 has been checked. A read is
performed when byte 7 has been checked and its data is returned in bytes 9 to
12 of the same frame.

The status byte is:

=====  ===================================================
Bit    Meaning
=====  ===================================================
0      CRC or command error in this frame
1      this port owns the engine
2      the frame was dropped because this port is not owner
3      read address not mapped (data 0)
7:4    0
=====  ===================================================

Port ownership
--------------

Port A owns the engine after reset. Only the owner's writes take effect and
only the owner's reads return data. A frame from the other port changes
nothing, and its status has bit 1 clear and bit 2 set, with read data 0.

The watchdog runs from reset. The owner must write the key 0x5AFED06E to
``WATCHDOG_KEY`` at least once every ``WATCHDOG_TIMEOUT`` milliseconds. When
the watchdog expires, ownership passes to the other port, ``FAILOVER`` is set
in ``IRQ_STATUS``, the new owner's interrupt pin is raised, and the watchdog
restarts. Ownership passes back the same way, so a computer that is working
gains control within one timeout whichever port it uses and whatever state
the other port is in. The timeout cannot be disabled, and a write of 0 to
``WATCHDOG_TIMEOUT`` is ignored.

Registers
---------

Addresses are word addresses. Reserved bits read 0 and ignore writes.
Unmapped addresses read 0 with status bit 3 set.

===============  ========================  ======  ==============  ==========================================
Address          Name                      Access  Reset           Fields
===============  ========================  ======  ==============  ==========================================
0x0000           ``ID``                    RO      0xB31A0001      engine identifier
0x0001           ``STATUS``                RO      --              see below
0x0002           ``COMMAND``               WO      --              [0] capture, [1] search, [2] abort
0x0003           ``DOMAIN_RESET``          RW      0               [0] fe_clk, [1] sram_clk, [2] corr_clk,
                                                                   each held in reset while 1
0x0004           ``IRQ_STATUS``            RW1C    0               [0] search done, [1] capture done,
                                                                   [2] failover, [3] error
0x0005           ``IRQ_ENABLE``            RW      0x7             same bits
0x0008           ``WATCHDOG_KEY``          WO      --              write 0x5AFED06E to restart the watchdog
0x0009           ``WATCHDOG_TIMEOUT``      RW      1000            [15:0] milliseconds, 0 ignored
0x0010           ``G2_INIT``               RW      0               [12:0] G2 start state, bit 12 is stage 1
0x0011           ``DOPPLER``               RW      0               [15:0] signed Hz, predicted Doppler
0x0012           ``NH_PATTERN``            RW      0               [19:0] secondary code, bit i is chip i
0x0013           ``PRED_DELAY``            RW      0               [23:0] signed samples, ``d_p``
0x0014           ``PRED_NH_INDEX``         RW      0               [4:0] secondary index ``n_p`` (0 to 19)
0x0015           ``THRESHOLD``             RW      0x1AB0          [15:0] detection ratio, unsigned Q4.12
0x0016           ``REQUANT_THRESHOLD``     RW      95              [7:0] 2-bit magnitude threshold
0x0018           ``CAPTURE_WORDS``         RW      0x400000        [22:0] words to capture and replay
0x0019           ``BLOCKS_PER_PASS``       RW      142             [7:0] blocks in a pass, 1 to 255
0x001A           ``WINDOW_FIRST``          RW      0               [6:0] first window searched
0x001B           ``WINDOW_COUNT``          RW      84              [6:0] windows searched
0x001C           ``HYPOTHESIS_MASK``       RW      0xF             [3:0] hypotheses searched
0x0020           ``RESULT_STATUS``         RO      0               [0] valid, [1] detected, [2] upset seen,
                                                                   [3] time limit, [15:8] candidates tried
0x0021           ``RESULT_DELAY``          RO      0               signed samples, reported code phase
0x0022           ``RESULT_FREQUENCY``      RO      0               signed, units of 0.5 Hz
0x0023           ``RESULT_PEAK``           RO      0               peak of the reported cell
0x0024           ``RESULT_FLOOR_LOW``      RO      0               floor [31:0]
0x0025           ``RESULT_FLOOR_HIGH``     RO      0               [15:0] floor [47:32]
0x0026           ``RESULT_CELL``           RO      0               [7:0] cell, [13:8] bin,
                                                                   [17:16] hypothesis, [24:18] window,
                                                                   [31:25] 0
0x0027           ``RESULT_PASS``           RO      0               [8:0] pass index of the report
0x0028           ``SEARCH_PROGRESS``       RO      0               [8:0] passes done, [24:16] pass errors
0x0030           ``CAPTURE_STATUS``        RO      0               see below
0x0031           ``CAPTURE_COUNT``         RO      0               [22:0] words written to SRAM
0x0040           ``ECC_SRAM_A``            RO      0               [15:0] corrected, [31:16] uncorrectable
0x0041           ``ECC_SRAM_B``            RO      0               the same for SRAM B
0x0042           ``ECC_CODE_RAM``          RO      0               the same for the code RAM
0x0043           ``ECC_RESULT_MAP``        RO      0               the same for the result map
0x0044           ``SPI_ERRORS``            RO      0               [7:0] port A CRC, [15:8] port A frame,
                                                                   [23:16] port B CRC, [31:24] port B frame
0x1000 + 4e + k  ``RESULT_MAP``            RO      --              entry ``e`` (0 to 511), word ``k``
===============  ========================  ======  ==============  ==========================================

Counters saturate at their all-ones value and are cleared by a reset of the
control domain only.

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
1:0    0 idle, 1 armed for PPS, 2 writing, 3 done
2      complete
3      ended by front-end clock loss
4      ended by a reset or PLL lock loss
5      irregular front-end clock seen
=====  ===========================================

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
