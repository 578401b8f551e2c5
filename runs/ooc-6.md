# LUT depth of the SRAM subsystem and its out-of-context runs

sram_clk missed 120 MHz on every seed of run 20 (85.88 to 103.63 MHz), and the worst paths of seeds 3
and 1 ran through six and seven LUT levels of the scrub engine and the capture read enable. The
subsystem alone reached 123.75 to 133.85 MHz, against the 160 MHz that leaves a third for the full
device. `make depth` (`scripts/lut_depth.py`) lists every register input by the LUT levels in front of
it. Each step below was placed and routed alone with `make ooc TOP=sram_subsystem FREQ=160 SEED=<n>`
(`--placer heap`, one thread a seed).

## Cause and fix

In each side the scrub request was formed from the next state, which itself waited on the
controller's grant, and the capture-write test compared the 21-bit slot address with the walk in the
same clock. The request is now two registers, a read and a write-back request, loaded from the
entry's state of the cycle before, and the controller withholds a write-back in the cycle in which a
capture write to its word becomes known. The address comparison is registered in three parts a cycle
ahead, the walk moves from move and clear controls registered for each part, and the single-error
flag follows a registered high-syndrome flag.

In the shared logic the commands are registered once more, the fetch counter is one-hot, the slot's
busy flags are kept a clock ahead and the first and last word counts are registered. The FIFO's
empty and full flags come from registered comparisons of each copy's Gray values, and its read
pointer is converted to binary in two clocks.

The first out-of-context runs of these changes then showed paths that began at reset votes with
6 to 9 ns of routing. The shared reset vote reached every bit of both sides' replay and scrub word
ranges, and each side's reset vote every bit of its read address, count and walk. Each side's word
ranges, replay reads and scrub engine now have reset copies of their own, loaded from the same source
in the same cycle, and the ranges and their arm load from registered copies of the end of capture and
the pass start, one for each half of each side's range. The walk restart was first delayed with them
(a3a4846 and b064d43 in the table below), but then the slot enable dropped before a side saw the
restart, and each side scrubbed one word of its old walk after a capture (`sram_scrub`: first scrub
read at c + 9, address 8, where word 0 at c + 11 is expected). The restart follows the end of capture
directly again (commit after b064d43); that change moves one register's input and was not run out of
context.

## Out of context (MHz at 160 MHz requested)

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 9e6b4db, before | 127.28 | 123.75 | 133.85 | 128.32 |
| sides and controllers alone (2c097cd) | 120.83 | 133.14 | 138.81 | 118.64 |
| shared logic and FIFO alone (4e5bf51) | 137.74 | 130.02 | 124.02 | 115.10 |
| both (ac39fbe) | 139.98 | 136.89 | 112.85 | 141.74 |
| word ranges with their own resets and loads (a3a4846) | 126.81 | 136.33 | 117.95 | 103.51 |
| side resets for replay and scrub (b064d43) | 134.17 | 132.36 | 127.50 | 145.45 |

The worst path of ac39fbe seed 3 ran from the pass start register's vote through 5.87 ns of routing
into a scrub range bit, and of a3a4846 seed 4 from side A's reset vote through 8.78 ns of routing into
its walk controls. The subsystem's deepest cone out of context is 5 LUT levels after these changes,
against 7 before. The 160 MHz aim is not reached on any seed; the remaining worst paths are one or
two LUT levels with long routes.

## Depth in the full netlist

ABC maps a module for the delay of its slowest path and recovers area on every faster one. In the
flattened design the slowest path is a ctrl_clk one (mapped delay 5,206), so the SRAM cones were
relaxed to 7 or 8 levels although the subsystem alone maps them to 5 (mapped delay 2,635).
`scripts/synth.tcl` now maps the SRAM subsystem as its own module and flattens it afterwards; the
flip-flops and their names are unchanged (`make seu-classes` passes).

| Netlist | sram_clk registers with 6 or more LUT levels | deepest |
|---|---|---|
| run 20 (commit e054457) | 41 | 10 (replay FIFO read pointer, side A scrub request) |
| ac39fbe, one mapping for the whole design | 17 | 8 (side A scrub state) |
| a3a4846, the subsystem mapped alone | 4 | 7 (capture read enable and fetch counter) |
| b064d43, with the side reset copies | 4 | 7 (the same) |

The capture read enable and the fetch counter keep 7 levels, two of them the capture FIFO's in-reset
and empty votes outside the subsystem, which its own mapping sees as inputs with no delay.
