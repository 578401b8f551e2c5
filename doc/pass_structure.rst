Pass structure
==============

A search command starts the search of one satellite over the current capture.
The sequencer loads the satellite's code into the code RAM and then runs one
pass for each hypothesis ``h`` set in ``HYPOTHESIS_MASK``, in ascending order,
and within it for each window ``w`` from ``WINDOW_FIRST`` for ``WINDOW_COUNT``
windows. Pass ``84 h + w`` writes its result to the result map entry of the
same number. The confirmation runs follow, and then the report. The integers of
every step are defined in :doc:`datapath`, and the registers in
:doc:`interface`.

A search command is refused, with the error bit in ``IRQ_STATUS``, while
capture-valid is clear (:doc:`clocks_resets`).

Search range and windows
------------------------

The host gives with each satellite a predicted delay ``PRED_DELAY`` in samples
from the PPS sample to the start of one code period, and that period's
secondary-code index ``PRED_NH_INDEX``. The search covers one code period of
delays centred on the prediction, ``PRED_DELAY - 10,230`` to
``PRED_DELAY + 10,229``. The prediction must therefore be good to half a code
period (about 150 km in range).

In window ``w`` lane ``j`` tests delay ``B + j``, ``B`` being the window base.
Lanes 6 to 249 are the complete cells of the window, and the 84 windows of 244
complete cells (20,496 delays) are centred on the search range with 18 spare
delays at each end. The spares are needed because a signal is caught in the
cell of its delay at the pass midpoint. In the upper Doppler bins that delay
lies up to 5.7 samples below the delay at the PPS sample, so without spares the
lowest delays of the range would fall into guard lanes and never be searched.
The highest delays in the lower bins are the mirror case.

Delays are never reduced modulo the code period. The replica counts code
periods from the window base, and its secondary-code chip is taken from
``NH_PATTERN`` at ``PRED_NH_INDEX`` plus that count. Every lane therefore sees
the secondary code aligned to its own code periods, including lanes on the far
side of a period boundary from the prediction.

With a full capture and 142 blocks every window fits in the capture when
``PRED_DELAY`` is at most 112,787. A pass whose last block would run past the
end of the capture is recorded with its error bit set, valid set, and peak and
floor 0.

Hypotheses
----------

The four hypotheses are centred 500 Hz and 1500 Hz either side of
``DOPPLER``. Each covers 1 kHz with its 40 bins, so together they cover the
predicted Doppler plus or minus 2 kHz. The carrier NCO removes the hypothesis
centre, and the code NCO is stretched by the same centre frequency, so code and
carrier stay together. Only the bin's offset from the centre (at most 487.5 Hz
at a bin centre) leaves a residual code drift.

Blocks and segments
-------------------

A pass has ``BLOCKS_PER_PASS`` blocks of 10 ms, 142 for a full capture. The
sequencer computes the start of block 0 before the pass from the prediction and
the window base. Block 0 starts at a lane-0 code period whose secondary-code
index is 0 or 10, and D1 data bits change only at index 0, so a block never
contains a data bit edge for lane 0. For other lanes an edge falls at most 255
samples inside a block. No datapath state decides where a block starts.

A block has 32 segments of 1,598 or 1,599 clocks. At each segment end every
lane's I and Q sums move to a shadow register and the lane sums restart. Each
quadrant then shifts its 64 shadows to its transform, which has taken them all
before the next segment ends.

The correlator advances only in clocks where four samples are present. In a
stall no NCO, delay line, lane or segment counter moves. The transforms,
accumulators and peak search run on their own schedule and do not depend on
the stalls.

Bins
----

The transform resolves each block into 40 bins of 25 Hz centred on the
hypothesis, rotating each segment's sums by the bin's phase step. Each
transform has two complex multipliers and needs 1.6 complex multiply-accumulates
a clock, so one segment's 2,560 products take 1,280 clocks.

The bin store is double-buffered. While one buffer takes block ``k + 1`` the
other is drained, and the magnitude of each bin goes to the accumulator that
owns it. Accumulator ``u`` owns bins ``10 u`` to ``10 u + 9``. The four
quadrants drain in lockstep, 2,560 steps a block, and in step ``i`` quadrant
``q`` drains lane ``i div 40`` in bin ``(i + 10 q) mod 40``. The four quadrants
therefore always feed four different accumulators. The total rate is 0.2
magnitudes a clock with no burst at the block end. After the last block the
last buffer is drained as well.

Drift following
---------------

Within one hypothesis the code drifts against the replica at a rate set by the
bin's offset. Cell ``(c, b)`` follows this drift by taking, at block ``k``, the
magnitude of lane ``c + D_b(k)``, where ``D_b(k)`` is the drift of bin ``b``
from the pass midpoint to the centre of block ``k``. For 142 blocks the drift
is at most 6 samples either way, so cells 6 to 249 receive every block. These
are the complete cells, and the six lanes at each end are guard lanes that only
feed them. The first block of a pass writes a cell instead of adding to it.

Peak, floor and threshold
-------------------------

After the last block the peak search reads the complete cells of the pass and
returns the peak, its cell and bin, and the floor (the sum of all complete
cells). The result map entry of the pass holds these values. The sequencer
decides whether the pass is above threshold, comparing the peak with
``THRESHOLD`` times the mean of the complete cells.

Confirmation
------------

The candidates are the passes above threshold, at most 17 of them, ranked by
their ratio of peak to floor in descending order. Ratios are compared exactly
by cross-multiplication, and equal ratios go to the lower pass index.

Each candidate in turn is run again with its hypothesis and window, and each
confirmation run is written to the next free map entry from 336 up. Two runs
are equal when they give the same cell, bin and peak.

=======================  ==================================  =====================================
Rerun                    Third run                           Outcome
=======================  ==================================  =====================================
equal to the original    not made                            confirmed with the original values
different                equal to the rerun, and the rerun   confirmed with the rerun's values
                         is above threshold
different                equal to the original               confirmed with the original values
different                any other result                    upset, the next candidate is tried
=======================  ==================================  =====================================

Confirmation stops at the first confirmed candidate, when the candidates run
out, or after 17 confirmation runs. A candidate left without its third run by
that limit is not confirmed. A confirmation run that ends in error is equal to
no other run. A search of 336 passes with all 17 runs takes 34.90 s.

Report
------

When a candidate is confirmed, ``RESULT_STATUS`` shows valid and detected, and
the result registers hold the confirmed values. The reported delay is referred
from the pass midpoint back to the PPS sample, and the reported frequency is
the bin's centre, both as defined in :doc:`datapath`. ``RESULT_PASS`` gives the
map entry whose values are reported, which is the original pass or, when
confirmed with the rerun's values, the rerun's entry. ``RESULT_CELL`` gives the
cell, bin, hypothesis and window.

When no candidate is confirmed, ``RESULT_STATUS`` shows valid with detected
clear and the other result registers read 0. In both cases ``RESULT_STATUS``
gives the number of candidates tried and sets the upset bit when any rerun
differed from its original. The search done interrupt is then raised.

Pass time limit
---------------

Every pass, confirmation runs included, has a time limit of 110 ms from its
start. On expiry the sequencer sets the time-limit bit of ``RESULT_STATUS``,
resets the sram_clk and corr_clk domains, loads the code again and repeats the
pass once. If the repeat also expires, the pass is counted in
``SEARCH_PROGRESS`` as a pass error and the search goes on with the next pass.

The candidates, the confirmation state and the search position are held in the
control block, and the result map keeps its contents through the corr_clk
reset, so the recovery loses nothing but the pass it repeats.
