Overview
========

The engine captures 1.435 s of BeiDou B3I baseband after a PPS edge into two
external SRAMs and then searches that capture for one satellite at a time. A
search replays the whole capture once per pass. Each pass correlates the
replayed samples against 256 delays under one Doppler hypothesis, resolves
every 10 ms block into 40 Doppler bins and adds the bin magnitudes
non-coherently over the capture, each bin along its own code drift. The
strongest cell of each pass is written to a result map. After the last pass
the strongest candidates are confirmed on fresh passes, the result is placed in
the result registers and an interrupt is raised.

The spacecraft computer writes each satellite's G2 start state, Doppler,
secondary-code pattern and predicted delay over SPI (:doc:`interface`), so the
image holds no satellite table and needs no processor. The device is an
LFE5U-85F, speed grade 7, in the CABGA554 package. The RTL is written in
SystemVerilog, and a C++17 model computes the same integers as the RTL
(:doc:`datapath`). The model is the reference for every testbench.

Units
-----

=====================  =====  ========  ===================================================
Unit                   Count  Clock     Function
=====================  =====  ========  ===================================================
``capture_unit``       1      fe_clk    PPS alignment, half-band filter and decimation by
                                        two, 2-bit requantization, packing of seven samples
                                        with their SECDED bits
``sram_subsystem``     1      sram_clk  two SRAM controllers, capture writes (even words to
                                        SRAM A, odd words to SRAM B), replay reads, ECC
                                        check and counters, scrubbing
``corr_front``         1      corr_clk  replay merge and SECDED decode, 7-to-4 sample
                                        gearbox, carrier NCO and wipe-off, code RAM, replica
                                        NCO and 259-bit delay line, block and segment timing
``lane_quadrant``      4      corr_clk  64 lanes each, lane ``j`` correlates the wiped
                                        samples with the replica delayed by ``j`` samples
``block_transform``    4      corr_clk  40-bin DFT over the 32 segments of a block,
                                        double-buffered bin store, magnitude
``nc_accumulator``     4      corr_clk  10 bins each, drift-following sums of the block
                                        magnitudes
``peak_search``        1      corr_clk  peak and floor of each pass
``result_map``         1      corr_clk  512 entries of pass results, SECDED
``control``            1      ctrl_clk  registers, two SPI ports with ownership and
                                        watchdog, search sequencer, confirmation, report
``fe_clock_monitor``   1      ctrl_clk  front-end clock loss and cycle count
``clock_reset``        1      all       PLL and the reset of each domain
=====================  =====  ========  ===================================================

The four lane quadrants take their replica from one delay line in
``corr_front``. The four transforms and four accumulators with the peak search
and result map make up ``corr_back``. Clocks, resets and crossings are
described in :doc:`clocks_resets`, and ECC, scrubbing and triplication in
:doc:`protection`.

Derived figures
---------------

=================================  ===============================  ====================================================
Quantity                           Value                            Derivation
=================================  ===============================  ====================================================
Capture                            4,194,304 words, 29,360,128      two SRAMs of 2,097,152 words, seven samples a word,
                                   samples, 1.4350 s                20.46 Msps
Capture write rate                 2.923 Mword/s, 1.461 per SRAM    20.46 Msps / 7
Replay rate                        300 Msps, 42.86 Mword/s          four samples a clock at 75 MHz, 14.7 times real time
SRAM cycles used by replay         17.9 %                           21.43 Mword/s of 120 MHz in each SRAM
Pass length                        7,340,032 clocks, 97.87 ms       29,360,128 / 4 at 75 MHz
Code period                        20,460 samples                   10,230 chips, two samples a chip
Block                              204,600 samples, 51,150 clocks   10 ms
Blocks in a full pass              142                              29,053,200 samples, 306,928 left for the block-0 offset
Transform load                     1.60 complex MACs a clock        64 lanes x 40 bins x 32 segments in 51,150 clocks,
                                                                    two multipliers give 1,280 clocks a segment
Magnitudes to the accumulators     0.20 a clock                     4 x 64 x 40 in 51,150 clocks
Code drift in one hypothesis       at most 5.7 samples              487.5 Hz / 1268.52 MHz x 20.46 Msps x 0.725 s,
                                                                    PPS sample to pass midpoint
Drift within a pass                at most 6 samples                block centres within 0.705 s of the midpoint
Complete cells per pass            244 delays x 40 bins = 9,760     six guard lanes at each end
Windows                            84                               ceil(20,460 / 244), 18 spare delays at each end
Passes per satellite               336                              4 hypotheses x 84 windows
Search with one confirmation run   32.98 s                          0.14 ms + 337 x (97.867 ms + 0.003 ms
                                                                    between passes), measured
                                                                    (:doc:`pass_structure`)
Search with 17 confirmation runs   34.55 s                          0.14 ms + 353 x 97.870 ms
Capture, search and one rerun      34.42 s                          1.435 s + 32.98 s
Result map                         512 entries                      336 passes and 17 confirmation runs
With 280 lanes                     268 cells, 77 windows,           30.14 s of replay, 30.45 s with the overhead cap
                                   308 passes
=================================  ===============================  ====================================================

Departures from the requirements
--------------------------------

The requirements list four replica generators with 48 block RAMs of banked
staging. This design has one replica generator feeding a 259-bit register delay
line, and every lane takes its chips from a tap of that line. The line needs no
RAM, and each lane's offset is exact by construction because it is a register
tap rather than a computed address.

The requirements quote 320 passes for one satellite, which is 20,460 / 256
rounded up for four hypotheses and leaves no room for the code drift. This
design reports 244 complete cells per pass and needs 336 passes. The 35 s limit
is the external figure and is kept. The search with one confirmation run takes
32.98 s, and all 17 confirmation runs together bring it to 34.55 s.

The 35 s limit applies to each satellite's search, from its search command to
its interrupt. One capture serves every satellite searched after it, so the
capture is not counted. With one confirmation run the capture and search
together still fit within 35 s (34.42 s).

Banks
-----

=======  ======  =====  ======================================================
Banks    Side    VCCIO  Signals
=======  ======  =====  ======================================================
0, 1     top     1.8 V  front-end clock on a PCLK pin, I and Q codes, PPS
6, 7     left    3.3 V  SRAM A, 25 MHz oscillator on a GPLL input
2, 3     right   3.3 V  SRAM B
4        bottom  3.3 V  SPI ports A and B, interrupts, board reset
=======  ======  =====  ======================================================

The design uses 152 of the 259 user pins. Pin numbers are taken from the
Trellis database for this package and kept in ``constraints/pins.csv``, from
which the constraint file is generated.

Floorplan
---------

The control block is kept in one region of the device, columns 10 to 45 and
rows 40 to 66 (``constraints/regions.csv``), which ``scripts/floorplan.py``
applies before placement and enforces again before routing. A cell belongs to
the region of its longest matching name prefix, and cells at a pin are left to
the pin constraints. The block RAMs of the capture FIFO and the two replay
FIFOs are bound before placement to the block RAM row at row 46, in columns 6,
13 and 26 (``constraints/ram_regions.csv``), near the SRAM logic at the top
left of the device, which reads the capture FIFO and writes the replay FIFOs.
The placer had put them in the rows near the correlator front end, about 60
rows from the SRAM logic, and routing made up most of the delay of the sram_clk
paths between the two (``runs/pnr-24.md``, ``runs/pnr-27.md``). Every other
unit is placed freely by the static placer. The SRAM sides belong beside their
pins (columns 0 and 126, rows 11 to 83), but regions for them never finished
the static placer's legalisation (``runs/pnr-21.md``), so side B is placed
across the device from its pins.

Resources
---------

The cell counts of the whole design after placement and routing, and its
share of the device, are given with their run record in the status table of
``README.md``. Each transform keeps its bin store in eighteen 4096 x 4 block
RAMs, so that no group select gathers the banks, which takes 72 block RAMs
where five 512 x 72 banks took 40 (``runs/pnr-6.md``). The requirements' unit
table (54,700 LUTs, 126 block RAMs and 88 multipliers) lists estimates, and the
design neither pads nor cuts its units toward them.

Each unit can also be placed and routed alone by nextpnr-ecp5 for speed grade 7
(``make ooc``), with an aim of about a third above its clock. ``README.md``
lists the figures of the present RTL against that aim with the targets not met.
The SRAM subsystem's run replaces its I/O cells by fabric registers, because
the out-of-context flow does not take them, so only the whole-design route
shows the distance to the pins.

Detection budget
----------------

At 22 dB-Hz a 10 ms block gives a coherent SNR of 2.0 dB. For an ideal
square-law detector with 142 blocks and 3,279,360 cells a search
(336 x 9,760), a false-alarm probability of 1e-3 per search needs a threshold of
1.61 times the noise mean, and 90 % detection of one cell needs -1.1 dB per
block. The 3.1 dB in between must cover band-limiting, 2-bit quantization,
carrier wipe-off, the half-sample delay grid, bin scalloping, segment length and
drift rounding. The threshold of 1.61 assumes exponential cells and is not a
bound, so the image uses the bounded threshold below instead.

These losses vary with code phase and Doppler, so the budget is the
probability of detection averaged over random cases (code phase, Doppler,
carrier phase, secondary-code and data alignment) rather than a sum of average
losses in dB, which hides the cases that fail. The model measures it at full
size with ``make detect``, which runs both campaigns below.

The false-alarm bound is a union bound over the 336 x 9,760 complete cells of a
search. The bound for each cell is a Chernoff bound on the sum of 142 blocks,
using the empirical moment-generating function of the normalized block
magnitudes of noise-only captures raised by three standard errors, and the
worst observed spread of block means to cover the floor estimate.

=================================  ==============================================
Run                                Result
=================================  ==============================================
``runs/false-alarm-5.md``          8.7e-4 a search at ``THRESHOLD`` 0x1AB0
                                   (1.668). The smallest threshold meeting 1e-3
                                   is 0x1AA6.
``runs/detect-7.md``, all 200      95.0 % detected, Clopper-Pearson 95 % interval
satellites at 22 dB-Hz             91.0 to 97.6 %
truth 0.3 to 0.5 sample from a     92.9 % detected
lane
truth 0.4 to 0.5 sample from a     90.6 % detected
lane
truth 0.3 to 0.4 bin from a bin    92.5 % detected
centre
=================================  ==============================================

Both runs are at full size with the reset values of ``THRESHOLD`` and
``REQUANT_THRESHOLD``. Against the ideal ratio of 2.585 between the true cell and the floor mean, the
true cell lost 2.43 dB of signal on average. Truth between lanes or between
bins is detected less often than truth on a lane or a bin centre, and only the
average over random cases is specified. Every detected satellite of run 7 is
reported within 0.91 sample of its true code phase.

Three choices of the datapath were measured on their own:

==================================================  ==========
Choice                                              Loss (dB)
==================================================  ==========
2-bit requantization at the reset                   0.47
``REQUANT_THRESHOLD``, 0.997 of the decimated
noise deviation at a front-end noise of 1.7
quantizer steps
8-phase local oscillator against a 16-phase one     0.19
twiddle width, rounding and magnitude limit         0.0004
together
==================================================  ==========
