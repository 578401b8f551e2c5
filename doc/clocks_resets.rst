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

Every crossing uses one of the generic modules
``async_fifo`` (Gray pointers), ``cdc_handshake`` (four-phase, payload held
stable while requested), ``sync_bit`` or ``reset_sync``. Commands, status and
reports between the control block and the other domains are wrappers of
``cdc_handshake``: ``command_port`` adds the tag echo, ``snapshot_link`` sends
status snapshots and ``event_link`` sends one-off reports.

====================  ===================  ==============================================  ==========================  ========================
From                  To                   Signals                                         Method                      Bound
====================  ===================  ==============================================  ==========================  ========================
fe_clk                sram_clk             capture words                                   ``async_fifo`` 512 x 36     8.33 ns pointers,
                                                                                                                       16.7 ns data
sram_clk              corr_clk             replay words of SRAM A and of SRAM B            two ``async_fifo``          8.33 ns pointers,
                                                                                           512 x 36                    26.7 ns data
ctrl_clk              fe_clk               capture arm with word count and                 ``cdc_handshake``,          48.9 ns
                                           requantization threshold (31 bits)              held
ctrl_clk              sram_clk             tag, capture, replay or stop, word count        ``command_port``            16.7 ns
                                           (27 bits)
sram_clk              ctrl_clk             status snapshot: tag echo, reset tag, capture   ``snapshot_link``           40.0 ns
                                           count and completion, ECC increments (92 bits)
ctrl_clk              corr_clk             tag, code load, pass start or pass abort,       ``command_port``, pass      26.7 ns
                                           G2 start state, pass parameters (205 bits)      parameters held during
                                                                                           the pass
corr_clk              ctrl_clk             status snapshot: tag echo, code ready, ECC      ``snapshot_link``           40.0 ns
                                           increments (67 bits)
corr_clk              ctrl_clk             pass report: tag, map entry, result (107 bits)  ``event_link``              40.0 ns
ctrl_clk              corr_clk             result map request: tag, entry, word (12 bits)  ``cdc_handshake``           26.7 ns
corr_clk              ctrl_clk             result map response: tag, data (33 bits)        ``event_link``              40.0 ns
fe_clk                ctrl_clk             ``fe_phase``, Gray count of fe_clk cycles,      each copy through its own   20.0 ns
                                           three copies                                    synchronizer, voted
PLL lock              ctrl_clk             ``pll_locked``                                  ``voted_sync``, three       no launching clock
                                                                                           chains, voted
ctrl_clk              fe_clk, sram_clk,    domain reset requests, three copies             one register per copy,      24.4, 8.33, 13.3 ns
                      corr_clk                                                             each into its own chain of
                                                                                           ``reset_sync``
fe_clk, sram_clk,     ctrl_clk             in-reset levels, three copies                   one register per copy,      20.0 ns
corr_clk                                                                                   each through its own
                                                                                           ``sync_bit``, voted
``reset_n``           every domain         board reset                                     ``reset_sync``              no launching clock
PLL lock              sram_clk, corr_clk   lock loss                                       ``reset_sync``              no launching clock
SPI pins              ctrl_clk             ``sck``, ``cs_n``, ``mosi``                     two-stage ``sync_bit``      no launching clock
``pps`` pin           fe_clk               PPS                                             three ``sync_bit``          no launching clock
                                                                                           chains, voted
====================  ===================  ==============================================  ==========================  ========================

Each ``cdc_handshake`` keeps three copies of its request, acknowledge and
taken flag, and each copy crosses through its own ``sync_bit``. The receiving
side votes the three synchronized copies, and its payload registers load the
vote of the three payload copies, which are held stable while requested
(:doc:`protection`). Each ``async_fifo`` passes its in-reset state between its
two sides the same way. The capture FIFO and both replay FIFOs keep three copies of
each pointer and of the reset handshake in each domain (``COPIES`` = 3), and
every copy crosses through its own synchronizer. The receiving side votes the
synchronized Gray copies bit by bit. Two copies that resolved a count apart
differ in one bit, so the vote is always one of them, even when the third copy
is upset. SCK is at most 5 MHz, so ctrl_clk samples each SCK phase at least
five times.

Every receiving register carries a ``cdc`` attribute (``gray``, ``held`` or
``sync``), which ``scripts/check_crossings.py`` reads in the routed design to
list every path between two clocks and bound its delay. A Gray pointer is
bounded by the period of the faster of its two clocks, held data by two
periods of the destination clock, and the input of a single-bit synchronizer
by one destination period. A path into a register without the attribute, a
Gray or synchronizer input fed by more than one register, or a synchronizer
copy fed from a register of another copy, fails the check.
nextpnr-ecp5 treats the four clocks as unrelated, because the PLL outputs have
no common driver in its analysis. It therefore times none of these paths, and
the script is their only bound. The number of crossings that it lists on the
release routes, and its result, are given in the status table of
``README.md``.

Every command to the sram_clk and corr_clk domains carries a 2-bit tag, which
counts 1, 2, 3 and repeats. The receiving domain echoes the tag of the last
command in its status snapshot 4 of its clock cycles after the command arrives,
and the echo is 0 after a reset. The control block takes a snapshot as the
answer to a command only when it carries that command's tag, so status from
before the command is never mistaken for its answer. Snapshots are sent again
whenever their handshake is free. Counters travel in them as increments since
the previous snapshot, so the totals kept in the control block survive a reset
of the counting domain. The counters and the record of what has been sent are
cleared only by the domain's counter reset (``sram_counter_source``,
``corr_counter_source``, each registered in reset copies beside its counters
like the domain reset below), so a count made shortly before a host or
pass-recovery reset of its domain is sent after it. The corr_clk counter reset
follows ``reset_n`` and PLL lock loss. The sram_clk counter reset follows
``reset_n`` alone, as the control block does, so the SRAM counters keep running
through a lock loss.

The SRAM status link takes the counter reset in place of the domain reset, so it
goes on sending while the sram_clk domain is in reset. The capture's counts of
words written have no reset and are reloaded by each capture command, so they
hold the words written through the reset. From the fourth
clock of a domain reset its snapshots carry a reset tag, the tag of the last
command that arrived before the reset. By then the last write granted before
the reset has reached the capture count, so a snapshot with a reset tag carries
the final count. The reset tag is 0 until the first domain reset and is cleared
by the next command. The pass report carries the tag and the map entry of its pass, and both
must match.

Triplicated signals cross as three separately synchronized copies and are voted
in the receiving domain. A voter output can glitch and must not reach a
synchronizer.

SRAM I/O budget
---------------

Each SRAM is a pipelined no-turnaround part of 2M x 36. Its clock is forwarded
inverted through an ``ODDRX1F`` (``D0`` = 0, ``D1`` = 1), so the SRAM samples
address and controls half a period after sram_clk launches them. Address,
controls and write data leave from output registers in the I/O cells. Read
data enter the input registers in the I/O cells 4 sram_clk cycles after their
address edge, one cycle later than an in-phase design would capture them.

Device figures are from the speed-grade-7 Trellis timing database of the
installed tools. Board and SRAM figures are assumed, for a 200 MHz-class
pipelined part.

========================================  ================  ===========
Figure                                    Value (ns)        Source
========================================  ================  ===========
sram_clk period ``T``                     8.333             120 MHz
``ODDRX1F`` clock to output               0.861 to 0.865    device
output register clock to output           1.109             device
tristate register clock to output         0.898             device
LVCMOS33 output buffer                    1.903 to 2.433    device
LVCMOS33 output enable buffer             2.158 to 2.783    device
LVCMOS33 input buffer                     0.956 to 1.055    device
input register setup and hold             0.378 and 0.285   device
clock skew between I/O cells              0.20              assumed
board flight, each way                    0.3 to 0.8        assumed
clock to address length mismatch          0.20              assumed
SRAM clock to output ``tCO``, output      3.0 and 1.5       assumed
hold ``tOH``
SRAM setup ``tS`` and hold ``tH``         1.4 and 0.4       assumed
SRAM clock or output enable to high       3.0               assumed
impedance ``tCHZ``, ``tOEHZ``
========================================  ================  ===========

Clock and address take the same flight apart from the length mismatch. The
address setup margin is ``T/2`` plus the shortest clock path (``ODDRX1F`` and
output buffer) less the longest address path (output register and output
buffer), the mismatch, the skew and ``tS``. The hold margin is ``T/2`` plus the
shortest address path less the longest clock path, the mismatch, the skew and
``tH``. Write data are driven two cycles after their address, and their setup
is set by the output enable path (tristate register and enable buffer), which
is longer than the data path.

Read data leave the SRAM ``tCO`` after its second clock edge following the
address and are captured ``1.5 T`` after the forwarded edge that launches them
leaves the ``ODDRX1F``. The setup margin is ``1.5 T`` less the longest clock
path with its flight, ``tCO``, the flight back, the input buffer, the input
register setup and the skew. The hold margin is the shortest clock path with
its flight, ``tOH``, the flight back and the input buffer, less ``T/2``, the
input register hold and the skew.

==================================  ==============  =============
Path                                Setup (ns)      Hold (ns)
==================================  ==============  =============
address and controls at the SRAM    1.59            3.08
write data at the SRAM              1.45            3.08
read data at the input register     2.97            1.17
==================================  ==============  =============

With an in-phase forwarded clock the address hold margin would be -1.20 ns,
and read data would have -1.09 ns of setup and -3.00 ns of hold margin.

The arbiter keeps 3 cycles from a read grant to a write grant and 2 cycles from
a write grant to a read grant (:doc:`sram_protocol`). With the figures above
these leave 4.05 ns and 7.66 ns between one driver releasing the data pins and
the other driving them.

The testbench's SRAM model applies these board delays: the SRAM clock pin
changes 3.3 ns after the falling edge of sram_clk, address and data pins change
3.5 ns after its rising edge, and read data are valid 4.9 ns after the SRAM
clock edge and held until 2.8 ns after the next one.

Front-end input budget
----------------------

The front end launches I and Q on the rising edge of its clock and sends that
clock with them as fe_clk. fe_clk enters on a PCLK pin and reaches its
registers through its input buffer, a DCC and the global clock network.
``fe_i`` and ``fe_q`` are registered in the input registers of their own I/O
cells on the falling edge of fe_clk, through the cell's clock inverter
(``CLKIMUX`` = ``INV``), and ``capture_unit`` takes them into the fabric on the
next rising edge. Each sample is thus taken half a period from the edges on
which the front end changes its outputs, and the front end must launch on the
rising edge of fe_clk.

Rising-edge capture does not work with a front end that changes its outputs
soon after its edge. The clock reaches the input registers later than the data
by its network delay, so the old sample would have to stay at the pin for that
delay and the hold time after the edge. A shorter clock to output captures the
next sample, or a mix of the bits of two samples, and SECDED does not see it
because the words are encoded after the capture.

Device figures are from the speed-grade-7 Trellis timing database of the
installed tools, and routed figures are from the route of seed 3 in
``runs/fe-budget-1.md``. The check below repeats the margins for every seed of
a release run. Front-end and board figures are assumed.

=============================================  ================  ===========
Figure                                         Value (ns)        Source
=============================================  ================  ===========
fe_clk period ``T``                            24.438            40.92 MHz
fe_clk high time ``TH`` (45 to 55 % of ``T``)  10.997 to 13.441  assumed
front-end clock to output ``tCO``              1.0 to 6.0        assumed
data to clock length mismatch                  -0.20 to 0.20     assumed
LVCMOS18 input buffer                          1.228 to 1.352    device
input register setup and hold                  0.378 and 0.285   device
data route, input buffer to input register     0.05              routed
clock route, input buffer to input register    0.35              routed
clock network delay ``N``                      0 to 4.0          assumed
input register to first fabric register        2.16 to 3.24      routed
clock skew, input register to fabric register  0.20              assumed
=============================================  ================  ===========

The database holds no delay for the wires of the I/O cells and of the clock
network. nextpnr gives each of their pips a default of 0.05 ns (seven on the
clock route through the DCC, one on each data route), binds the clock branches
without pips and treats the global network as ideal in its own timing. The
delay of the DCC, spines and branches is therefore the assumed ``N``. The
routed figure of the path into the fabric includes nextpnr's 0.50 ns clock to
output of the input register, and the database gives the slice register no
setup time.

Times are taken from the rising edge of fe_clk at its pin. A sample reaches
its input register at ``D``, the clock to output with the mismatch, the input
buffer and the data route. The register clock follows the pin by ``C``, the
input buffer, the clock route and ``N``. The setup margin is ``TH,min + Cmin -
Dmax`` less the setup time. The hold margin is ``T + Dmin - TH,max - Cmax`` less
the hold time, because the next sample leaves the front end one period after
the captured one. From the input register to the first fabric register the path
has the low time of fe_clk less the skew. For rising-edge capture the margins
would be ``T + Cmin - Dmax`` and ``Dmin - Cmax``, less the setup and hold
times.

===========================================  ==========  =========
Path                                         Setup (ns)  Hold (ns)
===========================================  ==========  =========
I and Q at the input register                4.60        7.09
input register to first fabric register      7.56        \-
I and Q at the input register, rising edge   18.04       -3.91
===========================================  ==========  =========

The hold margin into the fabric is not computed. It exceeds the high time less
the skew (10.8 ns), because the fabric register's previous edge lies half a
period before the launching edge. Rising-edge capture would need a clock to
output of at least ``N`` + 0.91 ns.

The board and the front end must hold the assumed figures. With the others as
tabled, any clock to output from -6.0 to 10.5 ns after the front end's rising
edge keeps both margins positive, and the hold margin stays positive for a
clock network delay up to 11 ns. fe_clk must keep a high time of 45 to 55 %,
and fe_clk, I and Q must be routed together with their lengths matched to
0.20 ns.

``scripts/check_fe_budget.py`` computes these margins for every input register
of a routed run, and ``make pnr`` and the release runs report it for each seed
(``fe_budget.txt``). It takes the assumed figures from
``constraints/fe_budget.csv``, the device figures from the installed database,
the arrivals from nextpnr's timing report and the routes from
``fe_routes.json``, which ``scripts/fe_routes.py`` writes from nextpnr after
routing. It fails when a margin is negative, when a figure cannot be read, when
a front-end pin is not registered in the input register of its I/O cell, or
when the registers do not share one edge. nextpnr times the path from the input
register into the fabric against the whole period, because its analysis does
not see the I/O cell's clock inverter, so the check bounds it by the low time.

PPS is not registered in an I/O cell. The pin feeds three two-stage
synchronizers in the fabric on the rising edge of fe_clk, voted ahead of one
edge detect (:doc:`protection`). The design assumes no timing relation between
PPS and fe_clk. An edge that arrives within the setup and hold window of a
first stage is taken on that rising edge or the next, and the vote follows the
second copy to take it. The rising edge that the vote marks defines the PPS
sample, and the fixed latency of the synchronizers and the edge detect is
compensated as stated in :doc:`datapath` (Sample numbering). The reported code
phase is therefore exact against the PPS sample. The PPS sample itself lies 0
to 1 input sample (24.4 ns, half a decimated sample) after the PPS edge at the
pin, moved by the difference between the PPS route (3.03 ns from the input
buffer on seed 3) and the clock route to the first stages. That part is not
compensated and adds to any delay that a host refers to the PPS edge. The
sync_skew scenario takes the edge a clock late in one copy
(:doc:`verification`).

The testbench's front-end model changes I and Q 3.0 ns after the rising edge of
fe_clk and PPS on the falling edge.

SPI budget
----------

Each SPI port samples ``sck``, ``cs_n`` and ``mosi`` in ctrl_clk through
two-stage synchronizers in the fabric (``sync_bit``), and finds the edges of
SCK and ``cs_n`` by comparing the second stage with a register after it.
``miso`` leaves from a fabric flip-flop, not from an I/O cell register (the
synthesized netlist drives the pin from a ``TRELLIS_FF``). That flip-flop
loads the next bit in the cycle that finds a falling SCK edge, and loads 0 in
the cycle that finds a rising ``cs_n`` edge. The host-facing limits that follow
are given in :doc:`interface` (SPI frame).

Device figures are from the speed-grade-7 Trellis timing database of the
installed tools. The routes between the pins and the fabric flip-flops depend
on the placement and are assumed, as are the board and host figures.

==============================================  ================  ===========
Figure                                          Value (ns)        Source
==============================================  ================  ===========
ctrl_clk period ``Tc``                          20.0              50 MHz
LVCMOS33 input buffer                           0.956 to 1.055    device
LVCMOS33 output buffer                          1.903 to 2.433    device
fabric flip-flop clock to output                0.378 to 0.460    device
fabric flip-flop setup and hold                 0 and 0.269       device
route from an input buffer to its first         0.5 to 3.0        assumed
synchronizer stage
route from the ``miso`` flip-flop to its        0.5 to 3.0        assumed
output buffer
ctrl_clk skew between two fabric flip-flops     0.2               assumed
board flight, each way                          0.3 to 0.8        assumed
host setup time on ``miso``                     5.0               assumed
==============================================  ================  ===========

A change at an input pin reaches the first stage after the input buffer and
its route. The first ctrl_clk edge after it takes it, or the next edge when the
change falls within the hold time, so the first stage sees it up to one period
and the hold time later. The second stage and the edge register add two
periods. The ``miso`` delay after a falling SCK edge is therefore the input
path, up to one period and the hold time, two periods, the clock skew, the
clock to output, the output route and the output buffer. The longest sum is
``Tc`` + 0.269 + 2 ``Tc`` + 1.055 + 3.0 + 0.2 + 0.460 + 3.0 + 2.433 and the
shortest is 2 ``Tc`` + 0.956 + 0.5 + 0.378 + 0.5 + 1.903 - 0.2. The delay from a
rising ``cs_n`` edge to ``miso`` low takes the same path.

A mode 0 host samples ``miso`` on the next rising SCK edge, so the SCK low time
must cover the longest ``miso`` delay, the board flight both ways and the
host's setup time. That is 77.0 ns in all.

Every level that the port must see, and every order of two changes on different
pins, needs a ctrl_clk edge between them at the first stages. A level on one
pin must therefore last ``Tc`` plus the setup and hold time, which sets the
shortest ``cs_n`` high time between frames. Two changes on different pins must
lie ``Tc`` apart plus the setup and hold time and the spread of the two input
paths (1.055 + 3.0 - 0.956 - 0.5). This sets the ``mosi`` hold after a rising
SCK edge, the time from a falling ``cs_n`` edge to the first rising SCK edge
and the time from the last rising SCK edge to the rising ``cs_n`` edge. When
``cs_n`` falls and SCK rises between the same two samples, the port takes the
start of the frame and loses the first bit. ``mosi`` is sampled in the cycle of
the first sample that sees SCK high, which can follow the rising edge at once,
so its setup is the spread of the two input paths.

==========================================  =============================
Half period of SCK                          Margin at 5 MHz (ns)
==========================================  =============================
low (``miso`` at the host)                  23.0
high (``mosi`` hold)                        77.1
==========================================  =============================

The ``miso`` path alone would allow SCK up to 6.49 MHz with equal halves. The
interface keeps 5 MHz, so that ctrl_clk samples each SCK phase at least five
times.

Resets
------

Each domain has one reset, asserted and released synchronously in that domain
by ``reset_sync``. It runs three synchronizer chains and votes them two of
three, and it powers up in reset. In the fe_clk, sram_clk and corr_clk domains
the union of the board and request synchronizer outputs is first registered
in three source copies (``source_copy``), all loaded from the voted
synchronizer outputs, and then in two stages of three copies
(``reset_copies``), each stage voted, so that each reset net leaves
flip-flops through at most one LUT and still no single flip-flop can reset the
domain. There is one such unit beside each unit of the domain, all loaded from
the same three source copies: each FIFO side, the SRAM subsystem's shared logic,
each side's word ranges and each SRAM side's controller, replay
reads and scrub engine, the correlator front and its replay merge, each
lane quadrant, the back end, the result map, the pass completion and the
domain's links. Each
source copy drives one first-stage copy of every unit (source copy 0 the
``chain_a`` copies, and so on), so each net across the die runs from one
flip-flop to flip-flops with no LUT between; the second stage takes one short
net from the first stage's vote and is placed beside its unit, so each unit's
reset net stays within the unit. Every flip-flop of a domain still enters and
leaves reset on the same clock edge, three clocks after the synchronizer
output. The counters that only a board reset clears take their reset the same
way, from three counter source copies loaded from the board synchronizer's vote,
so they leave reset on the same edge as the rest of their domain.
The vote of the first stage is the reset of the next clock (``rst_next``).
The two status links register the load of their counts a clock ahead from it,
so that no reset vote stands in front of the select of the counts. Their
handshakes likewise take the payload with a select registered a clock ahead
from the next send (``SEND_AHEAD``).

A host or front-end clock loss request reaches its domain in three copies
(``domain_reset_copies``). Each copy is registered in ctrl_clk and drives its
own chain of the domain's request ``reset_sync``, so an upset anywhere on the
request path resets no domain. Until the control block delivers three copies
of its own, all three are driven from its single request.

The reset is asserted synchronously, not asynchronously, because an
asynchronous assertion lands at any point of a clock period. Registers that
drive RAM address, data and write enable would then leave their values at
different times, and a write in progress could tear in the result map (which
keeps its contents through resets) or in an SRAM.

A synchronous reset needs its clock. A domain whose clock has stopped enters
reset at the first edges of the returning clock, and nothing in it moves
before then.

================  ==========================================================================
Domain            Reset sources
================  ==========================================================================
fe_clk            ``reset_n``, ``DOMAIN_RESET`` bit 0, front-end clock loss, the end of a
                  capture that did not complete
sram_clk          ``reset_n``, ``DOMAIN_RESET`` bit 1, PLL lock loss, a failed pass, a search
                  abort
corr_clk          ``reset_n``, ``DOMAIN_RESET`` bit 2, PLL lock loss, a failed pass, a search
                  abort
ctrl_clk          ``reset_n``
================  ==========================================================================

A reset of one domain alone has the following effect.

==========  =========================================================  ========================================
Domain      Effect                                                     Capture or pass in progress
==========  =========================================================  ========================================
fe_clk      ``capture_unit`` returns to idle with its word count 0.    The capture does not complete and ends
            The half-band filter and ``fe_phase`` keep running. The    with ``CAPTURE_STATUS`` bit 3 (clock
            capture FIFO is reset on both sides. A command pending     loss) or bit 4 (reset).
            into the domain is answered as not taken.
sram_clk    Reads in flight are discarded, and a write granted         A capture ends with ``CAPTURE_STATUS``
            before the reset completes. The capture and replay         bit 4. A pass stops and its time limit
            engines go idle. The capture FIFO and both replay FIFOs    expires.
            are reset on both sides. SRAM contents, capture-valid
            and the ECC totals are kept.
corr_clk    The replay FIFOs are reset and the replay is aborted.      The pass stops and its time limit
            The code counts as not loaded and is loaded again before   expires.
            the next pass. The result map keeps its contents, and a
            map clear in progress finishes after the reset.
ctrl_clk    Reset by ``reset_n`` only, which resets every domain.      Every register is lost, SRAM contents
                                                                       are kept.
==========  =========================================================  ========================================

``CAPTURE_COUNT`` gives the words written to the SRAMs when a capture ends
early. When a reset of the sram_clk domain ends it, from ``DOMAIN_RESET`` bit 1
or a PLL lock loss, the control block takes the count from the first snapshot
whose reset tag is that of the capture command or of a stop that arrived before
the reset. A capture whose sram_clk has stopped gets no such snapshot. It ends
after ``SETTLE_TIME`` (4,096 ctrl_clk cycles, 81.9 us) with the count of the
last snapshot before the reset, which can leave out the last words written.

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
result map read                The read returns 0 with status bit 3 set, or with bit 3 clear before a
                               search's code load has finished (:doc:`interface`, Result map).
SRAM pins                      A started write finishes, then ``ce_n`` stays high.
=============================  ============================================================================

The control domain leaves reset at the third ctrl_clk edge that samples
``reset_n`` high, because ``reset_sync`` has three stages and its vote resets
the control block directly. That is 40 to 60 ns after the rising edge of
``reset_n``. A port serves a frame only when its synchronized ``cs_n`` is
still high in the first cycle out of reset, that is when ``cs_n`` was sampled
high at the second edge that samples ``reset_n`` high, 20 to 40 ns after the
rising edge. With 5 ns for the hold time of the first stages and the different
routes of the two pins, a frame whose ``cs_n`` falls 45 ns or more after the
rising edge of ``reset_n`` is served, which includes the first cycle after the
reset. A frame whose ``cs_n`` falls less than 15 ns after that edge, or before
it, is ignored to its end, and one in between is either served or ignored
whole.

A capture command whose handshake is dropped because the fe_clk or sram_clk
domain is in reset ends the capture with ``CAPTURE_STATUS`` bit 4 (bit 3 when
the front-end clock is lost) and a count of 0. It ends as soon as the stop that
follows is answered, or after ``SETTLE_TIME`` (81.9 us) while the sram_clk
domain stays in reset, because no command of the capture reached that domain
to be echoed in its reset tag. A pass sends no command
while the sram_clk or corr_clk domain is in reset, and waits for it within its
time limit. A command that a reset drops during its transfer fails the pass at
once, and the pass is recovered as after an expired time limit
(:doc:`pass_structure`, Pass time limit). A command sent after its domain has
left reset is accepted, and one whose request meets the reset is dropped as
above.

Asynchronous FIFOs
------------------

Each ``async_fifo`` is one reset unit for both of its domains. A reset on
either side, of any length, holds both sides in reset until both have seen it.
The write side accepts nothing meanwhile. A capture whose capture FIFO is reset
ends, and a pass whose replay FIFO is reset stops until its time limit expires.
The handshake that holds both sides is kept in three copies like the pointers,
so an upset in it does not reset the FIFO.

Clearing a pointer is a jump that the Gray code does not cover, so it must
cross while the other side ignores its view of that pointer. A side in reset
therefore keeps its pointers and their Gray copies until it sees, through its
own synchronizers, that the other side is held. That is the acknowledge of its
own reset request or a reset request from the other side, and the other side
raised either of them in the same clock as its own hold. Only then are the
pointers cleared. A side withdraws its request, or drops its acknowledge, one
clock after its own clear at the earliest. The other side stays in reset until
it sees that change and leaves reset one or two of its clocks later, with its
first flags after the reset formed from the synchronized pointer of the clock
in which it leaves. The cleared pointer has settled there even when its
synchronizer copies settle a clock late and the handshake copies a clock
early, because an acknowledge drops only after the withdrawn request has
crossed back.

A reset of one side therefore never leaves the other side with a pointer that
was never a Gray value or with stale words from before the reset. This holds
for both sides and for either order of overlapping resets, with any
synchronizer copy settling one clock early or late. The delayed clear keeps
both sides in reset for at most two more clocks of the reset side than a clear
at once would. While a write side is in reset and not yet cleared,
``wr_level`` reads its write pointer and is not valid. It reads 0 from the
clock after the clear.

Each side's in-reset level is its own reset, taken in the same clock, or'ed
with three registered copies of the handshake terms, so a handshake change
acts one clock later, as if its synchronizer had one more stage.

The comparisons are made between Gray values, so no Gray-to-binary conversion
stands before a flag. Each side keeps, beside each copy of its pointer, Gray
copies of the pointer and of the pointers one and two ahead. The vote of the
synchronized Gray copies from the other side is registered once more in every
copy (the registered vote), and each copy compares its own three Gray values
with it and registers the results. The empty and full flags of the next clock
are then selected from these registered comparisons by the pop or push of the
present clock and of the clock before, and registered in three copies, so
neither flag is a comparison of voted pointers in the clock that uses it. The
FIFO is empty when the two Gray values are equal and full when they differ in
their two top bits alone, where the pointers are ``DEPTH`` apart.

A flag therefore follows the other side's pointer five clocks after the change
(two synchronizer stages, the registered vote, the comparison and the flag),
two clocks later than a comparison in the clock of the flag would. Because the
pointers only move forward between resets, a late pointer can only set empty
or full early and never clears either of them early. While a side is held, its
registered vote reads 0, its comparisons read empty on the read side and not
full on the write side, and the first comparisons after the reset are formed
from the pointer of the clock in which the side leaves. The read side
therefore reports empty for its first three clocks out of reset. Each empty
copy registers the next clock's in-reset level with the comparison, from the
read side's reset of the next clock (``rd_rst_next``, the first-stage vote of
its reset copies) and the next held level, so that the empty flag is one vote
of registers; a simulation assertion checks that it equals the in-reset level
or'ed with the flag formed in the clock before.

``wr_level`` is the write pointer less the read pointer converted from the
registered vote, in two clocks (each half of the Gray value on its own first,
then the lower half joined to the upper half). It follows the read pointer by
five clocks like the full flag, so ``wr_full`` is set exactly when
``wr_level`` is ``DEPTH``, and a late read pointer only overstates the level.
The replay credit compares it with ``CREDIT_LEVEL`` (:doc:`sram_protocol`).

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

The control domain is reset by ``reset_n`` only, so ``STATUS`` and
``CAPTURE_STATUS`` bit 4 stay readable, and ownership and the search position
are kept through a lock loss.

ctrl_clk comes from the same PLL and can run off frequency while the PLL is
unlocked. This is a known weakness. During a lock loss the watchdog, the pass
time limit and the windows of the front-end clock monitor are only as accurate
as ctrl_clk.

Front-end clock loss
--------------------

``capture_unit`` keeps a 4-bit Gray-coded count of fe_clk cycles
(``fe_phase``) in three copies, which are never reset and load from their vote.
The monitor in ctrl_clk synchronizes each copy on its own and votes them. When
the count does not change for 2 us (100 ctrl_clk cycles), the front-end clock
is declared lost and the fe_clk domain is held in reset. The loss clears after 128 fe_clk cycles
counted with no pause of 5 ctrl_clk cycles between changes of the count, which
equals 16 toggles of fe_clk divided by 8. After a control reset the clock
counts as lost until it has been seen in this way. ``STATUS`` bit 5 shows the
loss.

A capture in progress ends at the declaration with ``CAPTURE_STATUS`` bit 3 and
the number of words written. The control block ends it with a stop command to
the sram_clk side, so nothing waits on fe_clk. A front end that starts after
the FPGA is a loss until its clock has been seen. A host fe_clk reset does not
stop the count and is not a loss.

The monitor also sums the steps of the count over each 10 us window (500
ctrl_clk cycles), in which 409.2 fe_clk cycles are expected. A window is
regular when it counts 408 to 411 cycles. A second set of windows runs half a
window later, so a gap shorter than 5 us lies wholly inside one window. A
window in which the clock was lost is not judged. A window that closes before a
loss is declared is judged, so a capture ended by a loss can also show bit 5.
An irregular window during a capture marks the capture irregular
(``CAPTURE_STATUS`` bit 5 and ``STATUS`` bit 6). This catches gaps too short to
be declared a loss, which would otherwise shift every later sample of the
capture.
