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
                                                      the capture FIFO             replay read (counted), corrected    ``ECC_SRAM_B``
                                                                                   in ``corr_front``
capture and replay FIFOs  512 x 36 each    (36, 29)   the word keeps its own code  as the SRAM capture                 none
code RAM                  320 x 39         (39, 32)   at code load                 on each read in ``corr_front``      ``ECC_CODE_RAM``
result map                512 x 104        (104, 96)  at the end of each pass      on each host read, flags in word 3  ``ECC_RESULT_MAP``
transform bin store       2 x 64 x 40      none       none                         none, confined to one block         none
                          x 36 a quadrant
accumulator cells         256 x 10 x 32    none       none                         none, confined to one pass          none
                          a unit
========================  ===============  =========  ===========================  ==================================  ==================

A word found uncorrectable is used as read and counted. The counters count
every decoded read. A replayed SRAM word is counted once per pass, and a host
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

Scrubbing is not yet built for any memory. The SRAM controllers' scrub ports
are tied off, and the code RAM and the result map have no scrub engine.

Triplication
------------

The control block has three copies with voted feedback, so a flipped
copy is corrected on the next clock. The copies are separate instances kept as
separate hierarchy through synthesis, because synthesis otherwise merges
identical logic with identical inputs. They are placed in three separate
regions of the device.

Outside the control block every sequencing register is triplicated in the same
way, and its three copies are placed in three adjacent regions of their own
unit's area. These are:

* the capture state machine and its word counter,
* the PPS synchronizer and edge detect, one per copy of the capture state
  machine,
* the capture FIFO pointers, since a slip there would shift the rest of the
  capture,
* the SRAM controller and replay state machines and their address and word
  counters,
* the configuration registers held in each domain,
* the reset synchronizers, three chains per domain voted two of three.

A netlist check counts the copies of each triplicated register and reads the
placed location of each copy.

As built, triplication covers the state, counters and configuration of
``capture_unit`` with its PPS synchronizers, the capture and replay engines of
``sram_subsystem``, the front-end clock monitor and the reset synchronizers.
The control block, the capture FIFO pointers and the sequencing registers of
the corr_clk domain are single copies.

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
==================================  =====================================================  =================================================

Confirmation covers these cases for the following reasons. An upset changes one
run of a candidate at most, and runs without an upset repeat each other
exactly, since they replay the same capture with the same parameters. An upset
in the original pass of a real signal makes the rerun differ, and the third run
then equals the rerun, which is above threshold. An upset in the rerun makes
the third run equal the original. An upset that raises a noise cell to a false
peak makes the rerun differ, and the rerun is not above threshold, so the
candidate is marked upset and the next one is tried. A real signal in another
pass is therefore still found.

An upset that lowers the floor of a noise pass is rejected the same way,
because the floor is part of the equality of two runs (:doc:`pass_structure`).

Two cases are not covered. An upset that lowers the true peak of a pass below
threshold removes that pass from the candidates, and the search reports no
detection. Samples changed ahead of the SECDED encoder stay in the capture and
are not removed by a rerun, although their effect is negligible.
