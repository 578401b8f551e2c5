Datapath arithmetic
===================

The RTL and the C++ model compute the integers below identically, so their
values agree at every stage boundary. Symbols in ``monospace`` are register
fields from :doc:`interface`. All shifts written
``>>>`` are arithmetic (floor division by a power of two), ``mod`` is the
mathematical modulus with a result in ``[0, m)``, and ``floor`` rounds toward
minus infinity.

Sample numbering
----------------

Front-end input samples are numbered ``n`` and decimated samples ``t``. The PPS
input sample (``n = 0``) is the I and Q pair registered in the input cells on
the falling edge of ``fe_clk`` that follows the first rising edge at which the
PPS pin is sampled high, the pin having been sampled low on the rising edge
before. The PPS sample is ``t = 0``, the decimated sample centred on ``n = 0``.
Every pipeline delay in the capture path is compensated so that capture word 0
starts with ``t = 0``. Delays, code phases and block starts are all counted in
decimated samples from ``t = 0``.

Front end, decimation and requantization
----------------------------------------

Each 3-bit input code ``k`` (0 to 7) stands for the odd level
``x = 2k - 7``. I and Q are filtered alike by the half-band filter
``h = (-1, 0, 9, 16, 9, 0, -1)`` and decimated by two:

``y(t) = -x(2t-3) + 9 x(2t-1) + 16 x(2t) + 9 x(2t+1) - x(2t+3)``

so ``|y| <= 252``. Inputs before the PPS sample are real samples and are used.
The 2-bit sample is a sign bit ``s = (y < 0)`` and a magnitude bit
``m = (|y| >= REQUANT_THRESHOLD)`` and stands for the value
``(1 - 2s)(1 + 2m)``, one of -3, -1, +1, +3.

Capture word
------------

Capture word ``w`` holds samples ``t = 7w`` to ``7w + 6``. Its 29 data bits
are, for sample ``i = 0..6`` of the word (``t = 7w + i``):

=============  =========================
Data bit       Content
=============  =========================
``4i + 0``     I sign
``4i + 1``     I magnitude
``4i + 2``     Q sign
``4i + 3``     Q magnitude
``28``         first-word flag, 1 in word 0 only
=============  =========================

The 36-bit word is the SECDED code of those bits (see below). Word ``w`` is
stored in SRAM A when ``w`` is even and in SRAM B when ``w`` is odd, at address
``w >> 1``. A full capture is 4,194,304 words (29,360,128 samples, 1.4350 s).
``CAPTURE_WORDS`` shortens it.

SECDED code
-----------

One construction serves every protected memory, for ``K`` data bits
``d[0..K-1]``. Choose the smallest ``r`` with ``2^r >= K + r + 1``. The code
word ``c[0..N-1]`` has ``N = K + r + 1`` bits:

* ``c[p]`` for ``p = 2^i`` (``i = 0..r-1``) is check bit ``i``.
* The data bits fill the other positions ``p = 1..K+r`` in increasing order,
  ``d[0]`` at position 3, ``d[1]`` at 5, ``d[2]`` at 6, ``d[3]`` at 7,
  ``d[4]`` at 9 and so on.
* Check bit ``i`` is the XOR of every ``c[p]``, ``p`` not a power of two, whose
  position has bit ``i`` set.
* ``c[0]`` is the XOR of ``c[1..K+r]``, so the whole word has even parity.

Bit ``p`` of the stored word is ``c[p]``. Decoding forms the syndrome ``S``,
the XOR of every position ``p`` in ``1..K+r`` whose bit is 1, and the parity
``P``, the XOR of all ``N`` bits.

==========  ==================  ==================================================
``P``       ``S``               Outcome
==========  ==================  ==================================================
0           0                   clean
1           0                   ``c[0]`` flipped, data clean, counted as corrected
1           ``1..K+r``          bit ``S`` flipped, corrected, counted as corrected
1           ``> K+r``           uncorrectable, data bits used as read
0           non-zero            uncorrectable, data bits used as read
==========  ==================  ==================================================

The sizes in use are (36, 29) for capture words, (39, 32) for code RAM words
and (104, 96) for result map entries.

Replay and carrier wipe-off
---------------------------

A pass replays words 0 to ``CAPTURE_WORDS - 1`` in order. After decoding, the
samples are regrouped four to a clock, so correlator clock ``u`` carries
samples ``t = 4u`` to ``4u + 3``. A clock without four samples ready is a
stall, in which no datapath state advances.

The carrier NCO removes the hypothesis centre ``f_h`` (Hz, an integer, see
Pass parameters). Its frequency word and phase are

``F = (f_h * 13757330 + 2^15) >>> 16`` (32-bit two's complement)

``theta(t) = (t * F) mod 2^32``

so the phase is 0 at ``t = 0`` in every pass. The phase index
``q = theta(t) >> 29`` selects the local oscillator ``(c, s)``:

=====  ====  ====  ====  ====  ====  ====  ====  ====
q      0     1     2     3     4     5     6     7
=====  ====  ====  ====  ====  ====  ====  ====  ====
c      2     1     -1    -2    -2    -1    1     2
s      1     2     2     1     -1    -2    -2    -1
=====  ====  ====  ====  ====  ====  ====  ====  ====

The wiped sample is ``(x_I + j x_Q)(c - j s)``:

``w_I = x_I c + x_Q s``, ``w_Q = x_Q c - x_I s``

each in -9 to +9 (5-bit signed).

Ranging code and code RAM
-------------------------

The B3I code is the XOR of two 13-stage generators, with polynomials
``G1(X) = 1 + X + X^3 + X^4 + X^13`` and
``G2(X) = 1 + X + X^5 + X^6 + X^7 + X^9 + X^10 + X^12 + X^13``, referred to the
shift register input (Efficient DBZP GNSS acquisition core thesis, section
3.4.8.2). Stages are numbered 1 to 13. Each chip, the output is stage 13 of
each generator, the feedback is the XOR of the stages named by the polynomial's
non-zero powers (stage 13 and, for G1, stages 1, 3 and 4), every stage ``i``
takes stage ``i - 1``, and stage 1 takes the feedback. G1 starts at all ones
and is set back to all ones after every 8,190 chips, so it has period 8,190.
G2 starts at the host's ``G2_INIT``, whose bit 12 is stage 1 and bit 0 is stage
13 (the usual 13-character string read left to right). Both restart at chip 0
of every period. Code chip ``k`` (``k = 0..10229``) is
``g(k) = G1 output XOR G2 output`` after ``k`` clocks, and bit value 0 stands
for +1.

The code RAM holds 320 words of 32 chips, chip ``k`` in bit ``k mod 32`` of
word ``k >> 5`` (bits past chip 10,229 are 0), each word protected by SECDED
(39, 32).

Replica
-------

For a pass with window base ``B`` (samples), code rate word ``R``, secondary
pattern ``NH_PATTERN`` (bit ``i`` is secondary chip ``i``) and prior index
``n_p = PRED_NH_INDEX``:

``R = 2^31 + ((f_h * 28402230 + 2^23) >>> 24)``

``K(t) = floor(((t - B) * R + 2^30) / 2^32)`` (unreduced chip count)

``p(t) = floor(K(t) / 10230)``, ``k(t) = K(t) - 10230 p(t)``

``r0(t) = g(k(t)) XOR NH_PATTERN[(n_p + p(t)) mod 20]``

Lane ``j`` (0 to 255) uses ``r_j(t) = r0(t - j)``, the replica delayed by
``j`` samples. Its code period 0 starts at sample ``B + j`` with secondary
index ``n_p``, and lane ``j`` tests delay ``B + j - 1/2``. Delays are never
reduced modulo the code period. The RTL runs the NCO from a start phase
``(t0 - B) * R + 2^30`` computed exactly in 64 bits at an earlier ``t0`` so
that the 259-bit delay line is full when ``t = 0`` arrives. Replica bit 0
stands for +1.

The quarter chip of start phase (``2^30``) centres every lane on the same
delay at every Doppler. Near ``f_h = 0`` the chip edges stay on or near sample
instants for the whole pass, and each chip takes the two samples that follow
its edge, so the sampled chip is centred half a sample before the chip it
stands for. At larger ``|f_h|`` the stretch sweeps the edges across the sample
grid, once for every 43 Hz over a pass, and the sampled chips are centred on
the continuous replica on average. The quarter chip moves the continuous
replica by half a sample and leaves the samples at ``f_h = 0`` unchanged, so
both cases test ``B + j - 1/2``.

Lanes and segments
------------------

Block ``b_k`` (``k = 0 .. BLOCKS_PER_PASS - 1``) covers samples
``S0 + 204600 k`` to ``S0 + 204600 (k + 1) - 1``, which is 51,150 clocks.
``S0`` is a multiple of 4 (see Pass parameters). Segment ``s`` (0 to 31) of a
block covers the clocks from ``floor(51150 s / 32)`` to
``floor(51150 (s + 1) / 32) - 1`` after the block's first clock, 1,598 or 1,599
clocks. The segment sum of lane ``j`` is

``S_j = sum over the segment's samples of w(t) * (1 - 2 r_j(t))``

for I and Q separately. ``|S_I|, |S_Q| <= 6396 * 9 = 57564``, held in 17-bit
signed registers without saturation.

Block transform
---------------

Bin ``b`` (0 to 39) of a block is centred on ``f_h + (b - 19.5) * 25 Hz``.
Segment ``s`` of bin ``b`` is rotated by the phase index
``m = ((2b - 39) s) mod 256`` in units of 1/256 cycle, with the twiddles

``TC(m) = round(256 cos(2 pi m / 256))``, ``TS(m) = round(256 sin(2 pi m / 256))``

(nearest integer, no ties occur, values -256 to 256), tabulated in
``rtl/back/twiddle_rom.sv`` by ``scripts/twiddle.py``. The rounded segment product
and the bin sum are

``P_I = (S_I TC + S_Q TS + 2048) >>> 12``, ``P_Q = (S_Q TC - S_I TS + 2048) >>> 12``

``X_I = sum over s of P_I``, ``X_Q = sum over s of P_Q``

The first segment writes the sum instead of adding. ``|X| <= 121632``, held in
18-bit signed words, so a bin store entry is 36 bits. The magnitude is

``M = min((X_I^2 + X_Q^2) >> 4, 2^24 - 1)``

The shift keeps the noise mean near 1,800 and moves saturation to about
57 dB-Hz, so strong signals do not tie across neighbouring cells.

Drift-following accumulation
----------------------------

Cell ``(c, b)`` (``c = 0..255``) holds the sum over blocks of the magnitude of
lane ``c + D_b(k)`` in bin ``b``, where ``D_b(k)`` is the bin's code drift from
the pass midpoint to the centre of block ``k``, in samples:

``D_b(k) = (-(2k - K + 1)(2b - 39) * 1057 + 2^19) >>> 20``

with ``K = BLOCKS_PER_PASS``. A cell whose source lane ``c + D_b(k)`` lies
outside 0 to 255 receives nothing in that block. Every cell is 0 at the start
of a pass, and every block adds to it. Cells are 32-bit unsigned and cannot
overflow (``255 * (2^24 - 1) < 2^32``). For ``K = 142``, ``|D_b(k)| <= 6``, so cells 6
to 249 receive every block and are the complete cells. The RTL and the model
compare and report complete cells only.

Peak, floor and threshold
-------------------------

Over the complete cells (``c = 6..249``, ``b = 0..39``, 9,760 cells) a pass
yields:

* ``peak``, the largest cell value;
* ``peak_cell`` and ``peak_bin``, its position, the smallest ``c`` among equal
  values and then the smallest ``b``;
* ``floor``, the 48-bit sum of all complete cells (the noise floor is
  ``floor / 9760``).

The pass is above threshold when ``peak * 9760 * 4096 > THRESHOLD * floor``,
``THRESHOLD`` being the ratio in unsigned Q4.12.

Pass parameters
---------------

The sequencer derives everything a pass needs from the satellite registers:

=============  ==============================================================
Quantity       Value
=============  ==============================================================
``f_h``        ``DOPPLER + H(h)``, ``H = (-1500, -500, +500, +1500)`` Hz
``B``          ``PRED_DELAY - 10254 + 244 w`` for window ``w`` (0 to 83)
``p0``         smallest integer ``p`` with ``B + 20460 p >= 0`` and
               ``(n_p + p) mod 10 = 0``
``S0``         ``4 * ceil((B + 20460 p0) / 4)``
``t_mid``      ``S0 + 102300 K``
pass index     ``84 h + w``, the result map entry
=============  ==============================================================

The window base centres the 84 windows of 244 complete cells on the search
range ``PRED_DELAY - 10230`` to ``PRED_DELAY + 10229``, so 18 spare delays lie
at each end. ``S0`` places block 0 at the nominal start of a lane-0 code period
with secondary index 0 or 10, ignoring the code stretch. ``p0`` may be
negative, so ``S0`` is at most 204,600 for every prediction and window. With a
negative ``p0`` and a large ``|f_h|`` the code-stretch error of ``S0`` can
reach about 3 samples.

Reported code phase
-------------------

The report gives the delay from the PPS sample to the start of the signal's
code period that carries secondary index ``n_p``, in units of 1/16 sample, the
code phase being referred from the pass midpoint back to ``t = 0``:

``delay = 16 (B + c) - 8 + (((t_mid - B - c)(2b - 39) * 10835 + 2^35) >>> 36)``

for the reported pass's ``B``, ``t_mid``, cell ``c`` and bin ``b``. The ``- 8``
is the half sample of the lanes' start phase (Replica). The referral is kept
to 1/16 sample because a report rounded to whole samples adds up to half a
sample of its own to the half-sample error of the cell grid, and the detection
campaign then found reports 1.1 samples off (``runs/detect-6.md``). The
reported frequency is ``2 f_h + 25 (2b - 39)`` in units of 0.5 Hz.
