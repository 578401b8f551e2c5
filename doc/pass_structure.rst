Pass structure
==============

A search command starts the search of one satellite over the current capture.
The sequencer loads the satellite's code into the code RAM and then runs one
pass for each hypothesis ``h`` set in ``HYPOTHESIS_MASK``, in ascending order,
and within it for each window ``w`` from ``WINDOW_FIRST`` for ``WINDOW_COUNT``
windows, skipping windows past 83. Pass ``84 h + w`` writes its result to the
result map entry of the same number. The confirmation runs follow, and then the
report. The integers of
every step are defined in :doc:`datapath`, and the registers in
:doc:`interface`.

A search command is refused, with the error bit in ``IRQ_STATUS``, while
capture-valid is clear (:doc:`clocks_resets`). The other refused commands are
listed in :doc:`interface`.

Search range and windows
------------------------

The host gives with each satellite a predicted delay ``PRED_DELAY`` in samples
from the PPS sample to the start of one code period, and that period's
secondary-code index ``PRED_NH_INDEX``. The search covers one code period of
delays centred on the prediction, ``PRED_DELAY - 10,230`` to
``PRED_DELAY + 10,229``. The prediction must therefore be good to half a code
period (about 150 km in range).

In window ``w`` lane ``j`` tests delay ``B + j - 1/2``, ``B`` being the window base.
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

Block 0 starts no later than one block into the capture for every prediction
and window (:doc:`datapath`), so with a full capture and 142 blocks every
window fits in the capture. A pass whose last block would run past the end of a
shortened capture is recorded with its error bit set, valid set, and peak and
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
index is 0 or 10, and D1 data bits change only at index 0, so for lane 0 a
data bit edge lies no further inside a block than the code-stretch error of
``S0``. For other lanes an edge falls at most 255 samples further inside. No
datapath state decides where a block starts.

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
feed them. The accumulators are cleared at the start of each pass, which takes
512 clocks, and every block adds to them.

Peak, floor and threshold
-------------------------

After the last block the peak search reads the complete cells of the pass and
returns the peak, its cell and bin, and the floor (the sum of all complete
cells). The result map entry of the pass holds these values. The sequencer
decides whether the pass is above threshold, comparing the peak with
``THRESHOLD`` times the mean of the complete cells.

Confirmation
------------

The candidates are the passes above threshold, ranked by their ratio of peak
to floor in descending order. Ratios are compared exactly by
cross-multiplication, and equal ratios go to the lower pass index. The control
block keeps the 9 best, because each candidate that is not confirmed uses two
runs and no more than 9 can be tried within the 17 confirmation runs.

The best candidate not yet tried is run again with its hypothesis and window.
Each confirmation run takes the next entry from 336 up, also one that fails
twice, whose entry stays clear.
Two runs are equal when they give the same cell, bin, peak and floor. The floor
is compared because an upset that lowers the floor of a noise pass raises its
ratio above threshold while a clean rerun repeats its cell, bin and peak.

=======================  ==================================  =====================================
Rerun                    Third run                           Outcome
=======================  ==================================  =====================================
equal to the original    not made                            confirmed with the original values
different                equal to the original               confirmed with the original values
different                equal to the rerun, and the rerun   held with the rerun's values
                         is above threshold
different                any other result                    upset, the next candidate is tried
=======================  ==================================  =====================================

A confirmed candidate is reported at once. A held candidate takes the rerun's
peak, floor, cell and bin in place of its own, keeps its hypothesis, window
and pass index, and is ranked again with the candidates not yet tried. If it
ranks first, it is reported with the rerun's values and no further run is
made. Otherwise the better candidate is tried as usual. When that one is
confirmed it is reported, and when it is rejected as upset the held candidate
stays in the ranking. Holding a candidate does not set the upset bit. Only one
candidate is held at a time, so a later one that is held replaces the earlier,
which is not tried again.

Confirmation ends when a candidate is confirmed, when the held candidate ranks
first, when no candidate is left untried, or after 17 confirmation runs. A
held or rejected candidate takes a rerun and a third run, so a search makes at
most 17 confirmation runs, the reruns and third runs of eight such candidates
and the rerun of a ninth. When that rerun differs from the original, no third
run is made and the ninth candidate is neither confirmed nor held. A
confirmation run that ends in error is equal to no other run. When
confirmation ends with a candidate held, that candidate is reported.

The sequencer counts confirmation runs and does not time the search. The run
limit keeps the longest search of 336 passes within 35 s (Search time below).
When the limit ends confirmation, bit 3 (time or run limit) of
``RESULT_STATUS`` is set, also when a held candidate is reported. Without a
held candidate the search reports nothing confirmed, with the upset bit and
bit 3 set and nine candidates tried, and ``SEARCH_PROGRESS`` counts the passes
and the 17 runs.

Report
------

When a candidate is confirmed or a held candidate is reported,
``RESULT_STATUS`` shows valid and detected, and the result registers hold the
reported values. The reported delay is referred from the pass midpoint back to
the PPS sample, and the reported frequency is the bin's centre, both as
defined in :doc:`datapath`. ``RESULT_PASS`` gives the map entry whose values
are reported, which is the original pass or, for a held candidate, the entry
of its rerun. ``RESULT_CELL`` gives the cell, bin, hypothesis and window.

When no candidate is confirmed or held, ``RESULT_STATUS`` shows valid with
detected clear and the other result registers read 0. In both cases
``RESULT_STATUS`` gives the number of candidates tried, each counted once when
its rerun is made, and sets the upset bit when a candidate was rejected as
upset. The search done interrupt is then raised.

Search time
-----------

The 35 s limit runs from the search command to the search done interrupt. A
search takes the steps below.

=================================  ==============================================================
Step                               Content
=================================  ==============================================================
Search command to the first pass   result map clear, code load, pass parameters
Pass                               7,340,032 clocks of replay at 300 Msps (97.867 ms)
End of a pass to the next start    the last block ends at least 25,583 clocks before the replay,
                                   so the result is ready at its end
Last run to the interrupt          candidate selection and the report
=================================  ==============================================================

The times of these steps measured in the full-length runs are given in the
status table of ``README.md``, and the search time that follows from them is
derived in :doc:`overview`.

Each pass that expires (Pass time limit) adds 110 ms and a code load, and its
repeat is not counted as a confirmation run. The search with all 17 runs
therefore passes 35 s only after five expiries. Every expiry sets bit 3 of
``RESULT_STATUS``, so such a search is reported with that bit set.

Pass time limit
---------------

Every pass, confirmation runs included, has a time limit of 110 ms from its
start, code load included. On expiry the sequencer sets the time-limit bit of
``RESULT_STATUS``, resets the sram_clk and corr_clk domains, loads the code
again and repeats the pass once. If the repeat also expires, the pass is
counted in ``SEARCH_PROGRESS`` as a pass error and the search goes on with the
next pass.

A pass sends no command while the sram_clk or corr_clk domain is in reset, and
waits for it within its time limit. A command that a reset drops during its
transfer fails the pass at once, and the pass is treated as after an expiry.
With ``DOMAIN_RESET`` bit 1 or 2 held from before a search command, each pass
therefore waits out its limit twice (220 ms) and is then counted as a pass
error. A domain released in time lets the pass run normally. The replay takes
97.87 ms of the 110 ms, so a release within about 12 ms of the pass start
leaves time for the code load and the replay of the first attempt, and a later
one leaves it for the repeat.

The candidates, the confirmation state and the search position are held in the
control block, and the result map keeps its contents through the corr_clk
reset, so the recovery loses nothing but the pass it repeats.
