Carrier datapath
================

Each carrier closes one Cartesian loop at 43.2 MS/s. The reference arrives at
2.7 MS/s and is interpolated by 16. The 12-bit real feedback is down-converted
at 86.4 MS/s by the feedback NCO and decimated by two. The loop filter compares
the two and drives a pair of half-band interpolators and the up-converter,
which produce the 16-bit real IF sample at 172.8 MS/s. The top sums the four
carriers into the 14-bit DAC word. This section fixes the arithmetic of every
unit to the bit and the clock edge at which every result is registered. The
Python model in ``model/cll_model.py`` implements exactly these rules and is
the reference for the RTL and the testbench.

Conventions
-----------

Every sample is a two's complement integer and every complex sample is a pair
``{I, Q}`` held as ``{I[15:0], Q[15:0]}`` when it is packed into a 32-bit word.
Two operators are used throughout:

- ``rnd(x, s)`` is ``(x + 2^(s-1)) >>> s`` for ``s >= 1`` and ``x`` for
  ``s = 0``. It rounds half up, and ``>>>`` is the arithmetic right shift
  (floor). Every right shift in the datapath uses ``rnd``, except the CORDIC
  iterations.
- ``satN(x)`` clamps ``x`` to ``-2^(N-1) .. 2^(N-1)-1``, and ``clamp(x, L)``
  clamps it to ``-L .. L``.

We number clk_dsp edges ``t``. After reset the divider places clk_half edges
on even ``t`` and clk_qtr edges on ``t`` divisible by 4, so one loop sample
``n`` lasts from edge ``4n`` to edge ``4n + 4``. "The register after edge
``t``" means its value from edge ``t`` until the next edge of its clock.

NCO
---

Both NCOs are the same unit on different clocks. The transmit NCO runs on
clk_dsp with ``FCW_TX`` and no phase offset. The feedback NCO runs on clk_half
with ``FCW_FB`` and adds the ``PHASE`` register, which carries the adaptive
rotation.

- The accumulator is a 32-bit register. The clk_qtr edge ``t_L`` at which a
  LOAD takes effect clears both accumulators and makes the pending words
  active. After ``k`` further edges of its own clock the accumulator holds
  ``k * FCW mod 2^32``.
- ``phase = acc[31:16] + PHASE mod 2^16`` (``PHASE`` is 0 for the transmit
  NCO). ``index = phase[15:6]``, ``quadrant = index[9:8]`` and
  ``r = index[7:0]``.
- The quarter-wave table ``T[i] = round(32767 * sin(2*pi*(i + 0.5)/1024))``,
  ``i = 0..255``, is the generated module ``cll_sine_rom`` (8-bit ``index``,
  15-bit ``magnitude``). Its entries run from 101 to 32767. Because the table
  is sampled half a step off zero, the four quadrants are exact mirrors and no
  entry is ever shared between sine and cosine of one phase.
- The sine and cosine are 16-bit signed, built from ``T[r]`` and
  ``T[255 - r]`` (``T[~r]``):

  ======== ============ ============
  quadrant sin          cos
  ======== ============ ============
  0        ``+T[r]``    ``+T[~r]``
  1        ``+T[~r]``   ``-T[r]``
  2        ``-T[r]``    ``-T[~r]``
  3        ``-T[~r]``   ``+T[r]``
  ======== ============ ============

- The NCO is pipelined over four edges of its clock: the upper accumulator
  half (one edge behind the lower half, with the carry), the phase register
  with ``PHASE`` added, the table outputs, and the signed sine and cosine.
  The sine and cosine after edge ``e`` therefore belong to the accumulator
  value and the ``PHASE`` value after edge ``e - 4`` clock periods. The
  offset passes one register of its own before the add, so a new ``PHASE``
  reaches the sine and cosine four clk_half edges after the ``PHASE``
  register changes. The last register holds them as radix-4 Booth digits,
  because both users only multiply by them.

Seen at the carrier ports, the pairing is as follows. The ``tx_data`` sample
after clk_dsp edge ``t`` is formed with the transmit accumulator value
``(t - 7 - t_L) * FCW_TX``. The down-converter result after clk_half edge
``t`` is formed from the ``fb_data`` port register after edge ``t - 2`` and
the feedback accumulator value ``((t - 10 - t_L)/2) * FCW_FB``. Because
``FCW_FB = 2 * FCW_TX`` (or its negative when the feedback spectrum is
inverted) and both accumulators clear on one edge, the two NCOs keep a fixed
phase relation for as long as the channel stays loaded.

Reference interpolator
----------------------

The reference interpolator raises the 2.7 MS/s reference to the 43.2 MS/s
loop rate with a 16-phase, 4-tap polyphase filter (a 64-tap prototype).

- The ``ref_valid`` and ``ref_iq`` port registers are loaded at clk_qtr edge
  ``R``. At edge ``R + 4`` a valid sample is shifted into the four stored
  samples ``s0`` (newest) to ``s3`` (oldest) and the phase counter is cleared.
  On every other clk_qtr edge the phase counter counts up and stops at 15.
  The scheduler sends ``ref_valid`` every 16 clk_qtr cycles, also on
  underflow, so the counter reaches 15 and restarts in operation.
- The output register is loaded on every clk_qtr edge from the stored samples
  and the phase ``p`` held before that edge, separately for I and Q::

      z = sat16(rnd(coeff0[p]*s0 + coeff1[p]*s1 + coeff2[p]*s2 + coeff3[p]*s3, 17))

  Phase 0 of a new sample is therefore in the output register after edge
  ``R + 8``, and phase ``p`` after edge ``R + 8 + 4p``.
- ``coeff0`` always multiplies the newest sample ``s0`` and ``coeff3`` the
  oldest ``s3``. The coefficients are 18-bit signed and come from the
  generated module ``cll_ref_coeffs`` (4-bit ``phase`` input, outputs
  ``coeff0`` to ``coeff3``). Each phase sums to exactly ``2^17``, so a
  constant input passes unchanged.
- The products are 34 bits and their sum fits 36 bits. The largest sum of
  magnitudes in one phase is 163,774 (1.2495 times ``2^17``), so a full-scale
  step can overshoot and the output saturation is needed.

Phase ``p`` interpolates between ``s2`` and ``s1``, at ``(p + 0.5)/16`` of a
reference period after ``s2``. The prototype has a group delay of 31.5 loop
samples. The table below is written by ``model/gen_tables.py``, which also
writes the RTL module.

===== ======== ======== ======== ========
phase coeff0   coeff1   coeff2   coeff3
===== ======== ======== ======== ========
0     -679     4146     128913   -1308
1     -2030    12800    123849   -3547
2     -3333    21824    117903   -5322
3     -4556    31119    111173   -6664
4     -5667    40591    103754   -7606
5     -6633    50144    95739    -8178
6     -7423    59680    87229    -8414
7     -8005    69104    78319    -8346
8     -8346    78319    69104    -8005
9     -8414    87229    59680    -7423
10    -8178    95739    50144    -6633
11    -7606    103754   40591    -5667
12    -6664    111173   31119    -4556
13    -5322    117903   21824    -3333
14    -3547    123849   12800    -2030
15    -1308    128913   4146     -679
===== ======== ======== ======== ========

The prototype is a least-squares design with numpy. It minimizes the response
over the passband (0 to 50 kHz) error and over every image band (k times
2.7 MHz, plus and minus 50 kHz, k = 1 to 8), with the constraint that every
polyphase branch sums to one, and it is even-symmetric
(``coeff_k[p] = coeff_(3-k)[15-p]``). The rounding residue of each phase is
added to its largest coefficient to keep the exact sum. The quantized response
is:

========================================== ============
quantity                                   value
========================================== ============
passband ripple, 0 to 25 kHz               below 0.00001 dB
response at 100 kHz / 500 kHz / 1 MHz      -0.0003 / -0.21 / -2.6 dB
images, k x 2.7 MHz +/- 12.5 kHz           below -139 dB
images, k x 2.7 MHz +/- 25 kHz             below -132 dB
images, k x 2.7 MHz +/- 100 kHz            below -97 dB
images at k x 2.7 MHz exactly              zero (sum rule)
========================================== ============

A 25 kHz channel occupies plus and minus 12.5 kHz, so its images are far below
the 16-bit noise floor. A windowed sinc with 4 taps per phase reaches only
about -70 dB in the same bands, and its centre tap would be exactly
``2^17``, which does not fit an 18-bit signed coefficient.

Down-converter
--------------

The down-converter runs on clk_half. Its result register after edge ``t``
holds, from the ``fb_data`` port register ``fb`` (12 bits) and the feedback
NCO's ``cos`` and ``sin`` after edge ``t - 2``::

    I = rnd(fb * cos, 11)
    Q = rnd(-(fb * sin), 11)

The products are at most ``2048 * 32767`` in magnitude, so ``I`` and ``Q``
stay within plus and minus 32767 and need no saturation. Rounding instead
of truncation avoids a DC bias of half an LSB, which the loop would transmit
as a carrier leak. The result is
``fb * exp(-j*phase)``, so a larger ``PHASE`` rotates the feedback clockwise.
A real IF sample of amplitude ``A`` gives a baseband amplitude of ``8A`` plus a
mixing image of the same size at twice the IF. The shift of 11 keeps the
instantaneous sum of the two within 16 bits at a full-scale ADC input, which
the four carriers share.

Decimator
---------

The decimator is the 7-tap half-band ``h = [-1, 0, 9, 16, 9, 0, -1]/32``. It
keeps the down-converter results ``x`` of the last seven clk_half edges and
loads its output register only on clk_qtr edges. Its output after clk_qtr
edge ``T`` is::

    y = sat16(rnd(-x(T-2) + 9*x(T-6) + 16*x(T-8) + 9*x(T-10) - x(T-14), 5))

where ``x(e)`` is the down-converter result loaded at edge ``e``. The centre
tap takes the result loaded on a clk_qtr edge, eight cycles before the output,
which is the earliest possible phasing. The sum fits 22 bits. The saturation is
reached only by a full-scale input at the band edge (gain 36/32), never by the
loop's own signals.

The decimator's zero at 43.2 MHz is of fourth order. The mixing image of an IF
near 21.6 MHz (a quarter of the ADC rate) falls close to it: an IF 2 MHz away
from 21.6 MHz leaves the image at -58 dB, 6.4 MHz away at -19.5 dB. Carrier
frequencies should therefore be planned around 21.6 MHz.

Loop filter
-----------

The loop filter runs on clk_qtr and works on I and Q separately with the same
rules. It reads the reference interpolator output ``ref`` and the decimator
output ``fb`` registered on one clk_qtr edge and loads ``u`` and the integrator
``I`` on the next, so the error and the update complete in one clk_qtr cycle.

======================== ======================================================= ========
quantity                 rule                                                    width
======================== ======================================================= ========
error                    ``e = ref - fb``                                        17
scaled error             ``eg = rnd(e * GAIN, 8)``, GAIN unsigned 0 to 1023      19
proportional term        ``P = rnd(eg, kp_shift)``                               19
integrator step          ``S = eg << (8 - ki_shift)`` for ``ki_shift <= 8``,     27
                         else ``S = rnd(eg, ki_shift - 8)``
integrator               ``I = clamp(I + S, 23170 * 256)``                       24
closed-loop output       ``u = clamp(P + rnd(I_old, 8), 23170)``                 16
open-loop output         ``u = clamp(rnd(ref * GAIN, 8), 23170)``                16
======================== ======================================================= ========

The integrator holds eight fraction bits, so its 24 bits are 16 integer bits
and 8 fraction bits. Without them an integrator step below one LSB would be
lost, and the residual error of the loop would be a few LSBs at large
``ki_shift``. It is clamped to the same limit as the output (in its own
units), so it can't wind up while the output is limited, for example by a
plant gain drop or by the PA's compression at an envelope peak. ``u`` uses the
integrator value from before the edge (``I_old``), which keeps the integrator
adder off the output path.

The limit 23170 is ``32767/sqrt(2)``. With both components at the limit, the
up-converter's rotation gives at most 32767, so the up-converter saturates only
on the half-band overshoot of a full-scale step.

The MODE register selects what happens on each clk_qtr edge:

===== ============ ============================================================
MODE  name         update
===== ============ ============================================================
0     idle         ``u = 0``, ``I = 0``
1     open loop    ``u`` is the open-loop output, ``I = 0``
2     closed loop  ``u`` is the closed-loop output, ``I`` integrates
3     hold         ``u`` and ``I`` keep their values
===== ============ ============================================================

- The first closed-loop edge after any other mode preloads the integrator so
  the output does not step. On that edge ``u`` keeps its previous value
  ``u_prev`` and ``I = clamp((u_prev - P) * 256, 23170 * 256)``. From the next
  edge the normal closed-loop rule applies, so ``u`` continues from
  ``u_prev`` and follows the change of ``P``.
- While the registered ``sum_clip`` input is high, the integrator keeps its
  value in closed loop, while ``P`` and ``u`` are updated as usual.
- The limited flag (``car_status[1]``) is set when the clamp of ``u`` acts on
  I or Q.

Interpolator by four
--------------------

Two interpolate-by-2 stages with the half-band taps raise ``u`` to 172.8 MS/s.
Each stage passes every input sample through its centre tap and computes the
midpoint between two inputs from four of them. For an input stream ``a[n]`` the
output stream is::

    b[2n]     = a[n]
    b[2n + 1] = rnd(9*(a[n] + a[n+1]) - (a[n-1] + a[n+2]), 4)

- Stage 1 runs on clk_half with ``a = u``. If ``u[n]`` is loaded at edge
  ``U``, then ``b[2n]`` is loaded at ``U + 8`` and ``b[2n+1]`` at ``U + 10``,
  the first edge at which ``u[n+2]`` is available.
- Stage 2 runs on clk_dsp with ``a`` = the stage-1 output. If ``a[k]`` is
  loaded at edge ``V``, then ``b[2k]`` is loaded at ``V + 4`` and ``b[2k+1]``
  at ``V + 5``.
- Widths follow from the limit of ``u``. The sum ``9(a+b) - (c+d)`` is at
  most 20 times the input's magnitude: stage 1 sums fit 20 bits and its output
  (at most 28,963) 16 bits, stage 2 sums fit 21 bits and its output (at most
  36,204) 17 bits. Nothing saturates inside the interpolator.

Both stages have unity gain at DC, and the overshoot of 1.25 per stage is the
largest possible for any input.

Up-converter
------------

The up-converter runs on clk_dsp with a two-register pipeline. The first
register holds the products ``yI * cos`` and ``yQ * sin`` (17 by 16 bits,
within 32 bits), the second the result::

    tx = sat16(rnd(yI * cos - yQ * sin, 15))

The saturation may sit on either side of the result register. The
``tx_data`` port register follows, so ``tx_data`` after edge ``t`` holds the
stage-2 output after edge ``t - 3`` combined with the transmit NCO output
after edge ``t - 3``, that is, the accumulator value
``(t - 7 - t_L) * FCW_TX``. The result is ``Re{(yI + j yQ) exp(j*phase)}``.

Summer
------

The summer sits at the east end of the top on clk_dsp. The sample registers
take the four ``tx_data`` ports as they come, because the wires from the
carriers leave no time for an adder: only the first carry-save row, which
takes carriers 0, 1 and 2 to a sum word and a carry word, sits in front of
them, so 48 registers hold carriers 0 to 2 in carry-save form and carrier 3
as it is. On the next edge the DAC register loads::

    dac = sat14(rnd(tx0 + tx1 + tx2 + tx3, 4))

The clip flag is registered with the DAC word and is high when the saturation
acted. Four carriers at full scale sum to at most 131,068, which gives 8,192
and clips by one LSB only when all four sit at the positive limit together.
The clip flag is stretched over the clk_qtr cycle and drives every carrier's
``sum_clip`` input.

Neighbour cancellation
----------------------

Every carrier's down-converter sees the whole ADC signal, so the other
carriers reach its error unless they are taken out. We take them out with a
residual split. Each carrier keeps a model of what it transmits,
``v = K * u(n - L)``: its loop output ``u`` from ``L`` loop samples before,
scaled by its forward gain ``K``. It exports ``v`` rotated into the ADC frame,
``x = v * exp(j*theta)``, where ``theta`` is the feedback NCO phase that its
down-converter used for the decimator's centre tap. The top sums all four
exports into ``S_x``. Each carrier rotates ``S_x`` back by its own centre-tap
phase, which gives ``N``, and forms its corrected feedback as

    ``fb = v + w * (d - N)``

with ``d`` its decimator output and ``w`` its share of the residual
``R = d - N``. ``R`` is the part of the ADC signal that no carrier's model
explains: the PA's distortion and the errors of every ``K``, ``L`` and
``PHASE``. A carrier with no other carrier within 100 kHz takes the whole
residual through a low-pass filter. With a linear plant and exact models
``R`` holds only the down-converter's mixing image at 12.8 MHz, which the
loops have always seen, and every loop follows its own model, so the loops do
not couple. Otherwise the residual is corrected once in all, because the
shares of the loops that have gain at a frequency add up to one there.

Residual share
~~~~~~~~~~~~~~

A loop corrects the residual only within its own bandwidth (crossover about
216 kHz). Carriers within 100 kHz of each other see the same residual, and
carriers far apart see only their own. The share of carrier ``c`` therefore
depends on the number ``n`` of carriers within 4 channels (100 kHz) of it,
itself included:

=================== ============ =============
``n``               share ``w``  CANCEL[1:0]
=================== ============ =============
1                   1, low-pass  0
2                   1/2          1
3 or 4              1/4          2
residual off        0            3
=================== ============ =============

The host writes the share with each channel plan, together with CANCEL[2],
which switches the cancellation on for the carrier. Three carriers within
100 kHz take 1/4, which corrects three quarters of their residual. The model
gives -0.1% to -1.0% on channels 0, 1, 2 at 0.5 dB compression with 1/4 and
-0.1% with 1/3, so the simpler shift is kept.

A carrier with share 1 passes its residual through a one-pole low-pass
filter with its pole near 54 kHz (a shift of 7 at 43.2 MS/s). Its
neighbours 200 to 800 kHz away still have closed-loop gain at its frequency
(0.95 at 200 kHz and 0.37 at 800 kHz in the linear loop model), and without
the filter they add to its correction with the phase of their loops. The
filter keeps each loop's share of the residual within its own
neighbourhood. Without it, four carriers 200 to 800 kHz apart at 0.5 dB
compression miss 3% with every share from 96/256 to 320/256 at 400 kHz.
With it they stay within 2.1%, and 3.2 MHz spacing comes within 0.0% as
without cancellation. Carriers with a share of 1/2 or 1/4 take the residual
unfiltered, because the filter's phase at their neighbours' 25 to 100 kHz
offsets would break the sum of the shares. That case has not been run.

Gating
~~~~~~

A carrier exports its model in every mode except open loop. An idle carrier
has ``u = 0``, and a held one transmits its held ``u``, which its model
follows. In open loop the carrier's ``PHASE``, ``K`` and ``L`` are not yet
trained, so it exports zero. While any carrier is in open loop the top holds
``cancel_en`` low, and every closed carrier then uses ``w = 0`` and runs on its
own model alone. Its transmitted signal stays right to the accuracy of its
model, and it neither disturbs nor follows the open carrier. The open
carrier's own corrected feedback is ``d - N``, which removes the other
carriers' models and leaves its own content for the capture.

A channel switch opens the carrier's loop, so the same rule covers it. The
LOAD that clears its NCOs needs no action here, because the rotations take
the NCO words as they are.

A carrier with CANCEL[2] clear is treated as an open one: it exports zero
and takes the whole residual ``d - N``, but with the decimator's own sample
(Schedule). CANCEL resets to 0, so after reset
no carrier exports, ``N`` is zero and every carrier's feedback is its
decimator output, as in the design without cancellation. Every bench run
but test=adjacent runs in that state.

``K`` and ``L``
~~~~~~~~~~~~~~~

``K`` and ``L`` come from each valid training and are written in the upper
half of the PHASE register at the APPLY step, in the same write as the phase
(chapter Ports and registers, Channel switch):

* ``L = L0 + j*``, clamped to 4 to 63, so that the loop output registered
  ``L - 1`` clk_qtr cycles before the decimator output is the one that the
  decimator output carries through the centre taps. The carrier reads
  values below 5 as 5 and above 32 as 32.
* ``K`` estimates ``|acc(b)| * 256 / (E_ref * GAIN)`` in units of 1/1024,
  with ``b`` the best lag (the lag of the validity test, whether or not its
  peak is distinct) and ``E_ref`` the reference energy that the search
  already forms. With ``M`` the CORDIC's final ``x`` for lag ``b`` and ``G``
  as in Capture and search::

      K = min(1023, (4 * 39797 * M) // (G * GAIN))

  39797 is ``2^16 / 1.64676`` and takes out the CORDIC's gain, and ``M``
  and ``G`` carry the same scale of ``2^-12``. A quotient of 1024 or more,
  or ``G * GAIN = 0``, gives 1023.

The estimate (cll_gain_estimate, on clk_half) starts once the last lag has
been scored, forms ``4 * 39797 * M`` and ``G * GAIN`` by shift and add in 16
cycles and divides in 12 more, one quotient bit a cycle. It runs beside the
validity and peak tests (about 60 cycles), so the sequencer finds it ready
when the search ends and the retraining time is unchanged (32,729 clk_half
cycles in test=workload). The sequencer still waits for it, so a late
estimate would delay edge A and never be lost. The 16 valid trainings of
test=switch, test=switch_cancel, test=silent_switch, test=adjacent and
test=workload wrote 127 to 130 against the plant's 128.

An invalid training leaves ``K`` and ``L`` as they were. The residual split
tolerates ``K`` 10% off, ``L`` 10 samples off and ``PHASE`` 546 LSB off
(chapter Carrier spacing), so a stale value from the last channel is not a
hazard.

Arithmetic
~~~~~~~~~~

For the loop sample that the loop filter reads after clk_qtr edge ``T``, with
``c``, ``s`` the feedback NCO cosine and sine after clk_half edge ``T - 10``
and ``u[e]`` the loop output registered at clk_qtr edge ``e``:

======================= ======================================================== =====
quantity                rule                                                     width
======================= ======================================================== =====
model                   ``vI = rnd(K * u[T - 4(L - 1)]I, 10)``, same for Q       16
export                  ``xI = sat16(rnd(vI*c - vQ*s, 15))``,                    16
                        ``xQ = sat16(rnd(vI*s + vQ*c, 15))``, both 0 when
                        MODE is 1 or CANCEL[2] is clear after edge ``T - 12``
exports sum (top)       ``S_x = sat16(sum of the four exports)``                 16
back rotation           ``NI = sat16(rnd(S_xI*c + S_xQ*s, 15))``,                16
                        ``NQ = sat16(rnd(S_xQ*c - S_xI*s, 15))``, same ``c, s``
residual                ``R = sat16(rnd(D, 5)) - N``, with ``D`` the decimator's  17
                        tap sum for edge ``T``
residual low-pass       ``F = rnd(P, 8)`` from the register ``P``, then           25
                        ``P = P + (((R << 8) - P) >>> 7)``, I and Q alike,
                        only while CANCEL[2] is set and the share is 0
corrected feedback      ``fb = sat16(v + F)`` for CANCEL share 0,                16
                        ``sat16(v + rnd(R, k))`` for share ``k`` of 1 or 2,
                        with ``cancel_en`` high, ``sat16(v)`` for share 3 or
                        ``cancel_en`` low, ``sat16(R)`` with CANCEL[2]
                        clear, and in open loop ``sat16(R)`` of sample
                        ``T - 4``
======================= ======================================================== =====

The corrected feedback replaces the decimator output everywhere: the loop
filter's error and the feedback capture SRAM both take it.

On a single carrier with a 25 kHz modulated reference, the 27-sample block
mean of ``d - v`` is smallest one loop sample earlier than this rule (0.73
against 0.96 LSB rms), so the rule may be one sample late. The lag cases of
the study show that one sample changes no amplitude by more than 0.1%, and
the rule stays as the model has it.

The loop filter's reference is the interpolator output itself. The
reference export needed it three loop samples late, and the model keeps that
delay only for the earlier schemes of ``--study``.

Schedule
~~~~~~~~

Two 16 by 16 multipliers serve both rotations. Both take the NCO's Booth
digits as multiplier, and the second product is negated, where the rotation
needs ``+s``, by inverting every negate digit. The rows of both products,
with the offsets of their inverted sign bits and the rounding constant, are
reduced to three words, which four word registers take on their beats. The
operands come from registers that each clk_dsp edge loads with the next
beat's, from the model register and the sum registers, so the tree starts at
flops; the words go in (102 flops each): ``export_i`` at ``T - 9``,
``export_q`` at ``T - 8``, ``back_i`` at ``T - 3`` and ``back_q`` at
``T - 2``, each holding its words until the next sample's. Each has an adder
of its own: one more 3:2 level, the sum's bits [33:15] for either carry out
of the low 15 bits, each saturated, and the carry's choice (carry select).
``cancel_out`` takes ``xI`` and ``xQ`` two clk_dsp cycles after their words.
The back rotation's sums, the carry out of the low bits and the high bits
for either carry, go into clk_dsp registers one cycle after their words, and
the next clk_qtr edge takes ``NI`` and ``NQ`` into the N hold through the
saturation and the carry's choice. Two more multipliers, 16 by 10
bits, form ``vI`` and ``vQ`` from the delay line word and ``K`` in the
clk_qtr cycle before ``T - 12``.

========== ===== ================================================================
edge       beat  registers loaded for loop sample ``T``
========== ===== ================================================================
``T - 12`` 0     delay line and loop register move, the model register takes
                 ``v`` from the word read before the move, with ``K`` and ``L``
                 as the edge leaves them (clk_qtr)
``T - 10`` 2     the operands take ``vI`` and ``vQ``, feedback NCO cosine and
                 sine of the centre tap (clk_half)
``T - 9``  3     products ``vI*c``, ``-vQ*s`` into ``export_i``, and the export
                 gate from MODE and CANCEL[2]
``T - 8``  0     products ``vQ*c``, ``vI*s`` into ``export_q``, phase hold 1
                 and own hold 1 take the NCO words and ``v`` (clk_qtr)
``T - 7``  1     ``cancel_out = xI`` from ``export_i`` (two cycles)
``T - 6``  2     ``cancel_out = xQ`` from ``export_q`` (two cycles), the top's sum
                 register takes ``S_xI``
``T - 5``  3     the top's sum register takes ``S_xQ``, the carrier's
                 sum I register takes ``S_xI`` from ``cancel_in``
``T - 4``  0     sum Q register takes ``S_xQ``, phase hold 2 and own hold 2 take
                 hold 1 (clk_qtr)
``T - 3``  1     products ``S_xI*c``, ``S_xQ*s`` with phase hold 2, into ``back_i``
``T - 2``  2     products ``S_xQ*c``, ``-S_xI*s``, into ``back_q``, the sums of
                 ``NI`` from ``back_i``
``T - 1``  3     the sums of ``NQ`` from ``back_q``
``T``      0     N hold takes ``NI`` and ``NQ`` and the decimator hold the tap sum
                 (clk_qtr), corrected feedback (the decimator output register)
                 from own hold 2 and the residual of sample ``T - 4``, the
                 whole residual of sample ``T - 4`` in open loop, or with
                 CANCEL[2] clear the whole residual with the tap sum of
                 sample ``T``
========== ===== ================================================================

Every path between registers of two of the three clocks is timed in one
cycle of the faster clock, and the carrier's SDC has no exception among
them. Into clk_dsp, the operand registers take ``v`` from the model
register, the product tree starts at the NCO's digits (clk_half, export) or
at the phase holds (clk_qtr, back rotation) and ends at the word registers,
as in release 1.0, and ``cancel_out`` reads the mode bits. Into clk_qtr, the
N hold takes the back rotation's sums through the saturation and the
carry's choice, and the corrected feedback and the decimator hold take the
decimator's tap sum (clk_half). The only two-cycle paths run inside
clk_dsp, from the export words to ``cancel_out``, and the bench probe
``cll_tb_export_window`` (``make probes``) checks in every run that those
words hold over both cycles.

The shares and the low-pass take the residual of sample ``T - 4``: ``N``
from the N hold and ``D'`` from the decimator hold, which keeps the
decimator's sample for one loop sample. A back rotation result reaches the
corrected feedback through its own adder, a clk_dsp register and a clk_qtr
register, and no single-cycle schedule with one rotation pair can deliver
``N`` of the sample itself: the back rotation cannot start before ``S_x``
returns at ``T - 4``, ``back_q`` is then loaded at ``T - 2``, and the
residual's add after the decimator's sample and its saturation (about
4.7 ns at the slow corner in release 1.0's layout) do not fit the clk_dsp
to clk_qtr budget of one clk_dsp period less 1.0 ns of uncertainty. The
residual of the shares is thus release 1.0's residual one loop sample
later, and the model's checks of the residual split read as before: four
alone carriers 200 kHz apart under the Rapp PA 297.0, 244.7, 344.7 and 197.1
of 300, 250, 350 and 200 (3% allowed), against 297.0, 244.8, 344.8 and 197.1
in release 1.0 (``make model``, which also checks carriers 100 and 150 kHz
apart and two pairs 3.2 MHz apart).

An open carrier takes its whole residual from the same two holds, so ``D'``
and ``N`` belong to one loop sample and no neighbour's change over a sample
stays in its feedback. That feedback runs one loop sample behind the
decimator output. It feeds only the capture, which starts the feedback
capture one clk_qtr cycle later to match (Capture and search), so the
search reports the same lag. A training beside a closed neighbour one
channel away writes back a phase +1 LSB from the plant's in the model's
check (bound 180). A closed carrier with CANCEL[2] clear takes the whole
residual with the decimator's own sample and keeps the loop latency.

The corrected feedback adds ``v`` from own hold 2, the shifted residual and
the rounding in the cycle of the decimator output register. Its inputs are
clk_half registers (one clk_half cycle, whole residual only) and the hold
registers (one clk_qtr cycle). With ``m = ~N = -N - 1`` the residual is ``R = D' + m + 1`` (``D'``
the rounded and saturated tap sum), and each rounded share splits exactly
into shifted ``D'``, shifted ``m`` and a carry from their low bits, so every
share comes from one 3:2 row and one 18-bit add ahead of the saturation;
the terms of registers alone (``v``, ``F``, ``m``, the constants) are formed
beforehand. The low-pass is rewritten the same way: as ``R << 8`` is a
multiple of 128, ``P + (((R << 8) - P) >>> 7) = P + floor(-P / 128) + 2R``.
Both forms give the words of the table above bit for bit. The loop latency
stays 33 clk_dsp cycles on both clk_half phases (test=workload). The
low-pass register ``P`` loads on the same edge, and ``fb`` takes ``F`` from
its old value, so the filter adds no adder to that cycle.

The model register reads the delay line at the clk_qtr edge that moves it,
so ``u[T - 12]`` itself, which the loop register takes at that edge, cannot
be read, and ``L`` is at least 5. The smallest plant delay gives ``L0 = 8``.

Delay line
~~~~~~~~~~

The line is a shift register of 27 words of ``u`` (16 bits I and 16 bits Q)
on clk_qtr behind the loop filter's output register, which serves as word
0. A 28-to-1 multiplexer reads word ``L - 5`` before the move, which is word
``L - 4`` after it, so ``L`` runs from 5 to 32. A smaller ``L`` reads word 0
and a larger one word 27. ``L = 32`` covers a
plant delay of up to 95 clk_dsp cycles. An SRAM was rejected, because the
capture SRAMs are overwritten by every capture and a third SRAM per carrier
would change the macro count.

Ports and cost
~~~~~~~~~~~~~~

============ ===== ===== ======== =====================================================
port         dir   width clock    notes
============ ===== ===== ======== =====================================================
cancel_out   out   16    clk_dsp  export ``x``, I after beat 1 and Q after beat 2
cancel_in    in    16    clk_dsp  ``S_x``, the sum of all four exports, I at beat 3,
                                  Q at beat 0
cancel_en    in    1     clk_qtr  low while any carrier is in open loop
============ ===== ===== ======== =====================================================

``K`` and ``L`` sit in PHASE[25:16] and PHASE[31:26], and the share in
CANCEL[1:0] (carrier register 8). The sequencer writes ``K`` and ``L``, the
host writes the share, and all three read back through the top's copy. The
top forms one four-input sum instead of four three-input sums, so every
carrier gets the same ``cancel_in``.

The sum is split across its register, because the exports leave the
carriers late in the cycle and from up to 1.5 mm away, and ``cancel_in``
returns as far. Two carry-save rows compress the four words to two. Before
the register, bits [8:0] are added, and bits [17:9] both without and with a
carry in. The register holds the nine low bits, their carry and both high
words (28 flops). After it, the carry chooses the high word, and the
saturation and the wires to the four ``cancel_in`` pins follow, so
``cancel_in`` is ``S_x`` one clk_dsp cycle after the exports, as in the
table above, and comes from registers alone.

The carrier's synthesis (``make carrier-synth``) gives the cancellation
13,637 cells: the delay line (864 flops and its multiplexer), the two ``K``
multipliers with the model register, the rotation pair with its operand
registers, the four word registers (408 flops) with their adders, the ``N``
registers and their hold, the other holds, the port registers, the
low-pass and the corrected feedback of both rails. Release 1.0's
cancellation, which timed the model and the back rotation over two clk_dsp
cycles across clocks, had 12,603 cells, and the first one, before it was
timed for the layout, 9,679 (one product register, one shared adder, one
``K`` multiplier). The carrier has 40,761 cells in the synthesis report
(39,937 in release 1.0), inside the bar of 51,000. The earlier
estimate of 5,550 was low mainly on the multiplexers and the operand
selection. The decimator loses its output register to the corrected
feedback (2,217 to 1,710 cells). The top gains the sum (cll_cancel_sum),
``cancel_en``, the PHASE and CANCEL copies and the gain estimate.

The carrier port count rises from 206 to 239, which exceeds the 330 um span
at 1.44 um (chapter Floorplan). The cancellation and register groups go at
two tracks (0.96 um) in the next layout, which the pin script does not do
yet.

Headroom
~~~~~~~~

``|v| <= K * 23170``, so ``|x|`` is 2,896 at the nominal ``K`` of 128/1024
and four carriers at the limit together give ``|S_x|`` up to 11,585. ``S_x``
saturates only for ``K`` above 363/1024 with all four at the limit. The
residual holds distortion and model errors and stays well inside 17 bits.
At the DAC four aligned carriers at the limit give ``4 * 23170 / 16 = 5,793``,
inside the 8,191 of the summer. The model counts every saturation of ``S_x``
and finds none in the study.

Earlier schemes
~~~~~~~~~~~~~~~

Two schemes came before the residual split. Both are kept in the model
(``--study``) and their figures are in the chapter Carrier spacing.

* Reference export. Each carrier exported its reference, and each loop took
  out the sum of the other three. Every loop then acts on the composite
  error of all closed carriers. The loop gain near closely spaced carriers
  adds up, and equal and opposite components midway between two carriers
  cancel in the summer, so no loop damps them and they use up the output
  limit.
* Transmit export. Each carrier exported ``v`` as above, and each loop took
  out the other three. Every loop then corrects the whole residual, so the
  residual is corrected ``N`` times. Under compression the air carries
  ``sum(ref) - (N - 1) * D``, a ``K`` error appears ``N - 1`` times in its
  carrier, and a lag error of 10 samples makes the loops unstable.

Word widths
-----------

================================= ======== =====================================================
signal                            width    reason
================================= ======== =====================================================
reference, each of I and Q        16       modem word
reference interpolator output     16       saturated, overshoot of a full-scale step
sine and cosine                   16       magnitude at most 32767
down-converter output             16       ``(2048 * 32767) >>> 11`` is 32767
decimator output                  16       saturated, reached only at full-scale band edge
model, export, exports sum        16       saturated, reached only for K above 363/1024
back rotation, corrected fb       16       saturated, as the decimator output
residual                          17       difference of two 16-bit samples
cancellation products             32       16 by 16 bits
error                             17       difference of two 16-bit samples
scaled error, P                   19       65,535 times 1023/256
integrator                        24       16 integer and 8 fraction bits, clamped at the limit
loop output u                     16       clamped to plus and minus 23170
interpolator stage 1 output       16       at most 1.25 times 23170
interpolator stage 2 output       17       at most 1.5625 times 23170
up-converter products             32       17 by 16 bits, at most 36,204 times 32767
tx_data                           16       saturated
four-carrier sum                  19       sum of four 16-bit samples
dac_data                          14       saturated, guard only
================================= ======== =====================================================

Loop latency
------------

The loop latency runs from the top's ADC register edge that captures a sample
to the DAC register edge that launches the transmit sample carrying it through
the centre tap of every filter (the peak of the impulse response). For an ADC
sample captured at clk_qtr-coincident edge ``t_a``:

============================================= =========== ========
register                                      edge        cycles
============================================= =========== ========
top ADC register                              ``t_a``
carrier ``fb_data`` port register             ``t_a+2``   2
down-converter result                         ``t_a+4``   2
decimator output (centre tap)                 ``t_a+12``  8
loop filter output ``u``                      ``t_a+16``  4
interpolator stage 1 (centre tap)             ``t_a+24``  8
interpolator stage 2 (centre tap)             ``t_a+28``  4
up-converter products and result              ``t_a+30``  2
``tx_data`` port register                     ``t_a+31``  1
tx_data sample register                       ``t_a+32``  1
DAC register                                  ``t_a+33``  1
total                                                     33
============================================= =========== ========

An ADC sample captured on the other clk_half phase (``t_a + 2``) enters two
decimator outputs through the two taps of 9/32, one clk_qtr apart. Stage 1
places its midpoint between them, so its impulse response peaks at DAC edge
``t_a + 35``, also 33 cycles after its own capture, and each phase gives 33.
The model measures both phases (see below). The bound is 40, which leaves 7 cycles.

Filter choices
--------------

The carriers are 25 kHz channels, so the signal occupies plus and minus
12.5 kHz around DC at every rate. The images of each rate change then fall
within 12.5 kHz of the rate that the next filter rejects:

- Reference interpolator. Images sit at multiples of 2.7 MHz, where the
  prototype has exact zeros and wide stopbands (table above).
- Interpolator stages. Images sit at 43.2 MHz and 86.4 MHz, which are the
  half-bands' Nyquist zeros. The zero is of fourth order, so an image
  12.5 kHz off it is below -150 dB.
- Decimator. The alias band sits at 43.2 MHz, again on the fourth-order zero.

The 7-tap half-band has a group delay of 3 samples at its higher rate, which is
what the latency table allows.

Loop settings and plant gain
----------------------------

The forward gain from ``u`` to the decimated feedback is ``K = G/2``, where
``G`` is the plant's amplitude gain from DAC LSBs to ADC LSBs. ``u`` reaches
``tx_data`` at unity gain, the summer divides by 16, and the down-converter
multiplies by 8. We take ``G = 0.25`` as the nominal plant, which maps a
full-scale DAC sine to a full-scale ADC sine, so ``K = 1/8``.

In closed loop the feedback follows the reference, so ``u`` settles at
``ref/K``. The output limit then bounds the reference: at the nominal plant a
reference magnitude of 2,896 (23170/8) drives one carrier to the limit, and a
weaker plant lowers that bound in proportion. The ADC carries all four
carriers, so this is also the level that keeps four carriers inside the ADC.

The defaults are ``GAIN = 256`` (unity), ``kp_shift = 1`` and
``ki_shift = 2``. In a linear model of the loop at the nominal plant they give
a crossover of 216 kHz, a phase margin of about 75 degrees and a gain margin
of about 15 dB for a loop of 41 cycles. The loop gain at 12.5 kHz is about
25 dB.

The model's check closes one carrier's loop through the plant model after 200
open-loop samples, with the rotation already cancelled, and runs 1,500 loop
samples:

==================================== ============================ ==============================
case                                 plant                        result
==================================== ============================ ==============================
2 kHz tone, magnitude 2000           gain 0.25, delay 1 to 23     error -40.5 dB, no step at the
                                                                  close
constant reference (250, -150)       delay 7 (loop 40 cycles)     settles for gains 1/32 to 1.25
constant reference (250, -150)       delay 23 (loop 56 cycles)    settles for gains 1/32 to 0.5
==================================== ============================ ==============================

The error of the tone case is the expected tracking error of a 216 kHz loop
at 2 kHz. Below a gain of 1/32 this reference needs more than the output
limit, so the lower end is set by headroom and not by stability. At a loop of
40 cycles the loop becomes unstable between gains 1.25 and 1.5 (five to six
times nominal), which matches the gain margin. The plant delay of the model
counts clk_dsp cycles from the DAC register edge to the ADC register edge.

Capture and search
------------------

Each capture SRAM word is ``{I[15:0], Q[15:0]}``. The reference SRAM takes the
reference interpolator output and the feedback SRAM takes the decimator
output, one word per clk_qtr edge (43.2 MS/s), 512 words each. The feedback
capture starts ``L0 + 1`` clk_qtr cycles after the reference capture. In
open loop the corrected feedback runs one loop sample behind the decimator
output (Neighbour cancellation, Schedule), so word ``n`` of the feedback SRAM
carries the decimator sample ``L0 + n`` samples after reference word 0.

For each lag ``j = -32 .. 31`` the search forms::

    acc(j) = sum over n = 32..479 of ref[n] * conj(fb[n + j])
    re += refI*fbI + refQ*fbQ
    im += refQ*fbI - refI*fbQ

where ``ref`` is the reference SRAM as the write-back left it (Neighbour
projection) and ``fb`` the feedback SRAM through the search's low-pass
(Search low-pass). Each product is exact, and the 42-bit accumulators can't
overflow (448 times 2 times ``2^30`` is below ``2^41``).

The same window gives the feedback energy of each lag and the reference
energy, both exact and unsigned::

    E(j)  = sum over n = 32..479 of fbI[n + j]^2 + fbQ[n + j]^2
    E_ref = sum over n = 32..479 of refI[n]^2 + refQ[n]^2

Each fits 40 bits (448 times ``2^31``). ``E(j)`` is accumulated beside
``acc(j)`` from the same reads, through one squared-magnitude tree. ``E_ref``
is the same for every lag, so it is accumulated over the whole search through
that tree from extra reads: after the window reads of lag period ``p``, the
search reads the ``7 * SEARCH_LAGS`` reference words
``n = 32 + 7 * SEARCH_LAGS * p + i``, and after the last period every ``n``
of the window has been read once.

Neighbour projection
~~~~~~~~~~~~~~~~~~~~

The open carrier's feedback ``d - N`` removes each closed neighbour only as
accurately as that neighbour's ``K``, ``L`` and ``PHASE`` match the plant. A
closed neighbour's feedback is its reference, 1,600 to 2,800 in test=adjacent,
while an open carrier at GAIN 256 gives one eighth of the feedback of a closed
carrier with the same reference level. One ``K`` step of a neighbour (1 in 128)
thus leaves 12 to 22 LSB against a trainee's feedback of about a hundred. The
448-word window holds only about 28 independent samples of a training
reference (2.7 MS/s), so the reference correlates with such a residual by
chance wherever the residual lies in its band, and each training hands part of
its neighbours' model errors on to its own. Retrained in turn, the carriers'
errors then grow (release 1.2, and release 1.3 at 200 kHz to 1 MHz spacing).

A closed neighbour's residual is its channel signal scaled by its model error,
so over the 10.4 us window it is close to a tone at the neighbour's offset from
the trainee. When CANCEL[2] of the searched carrier is set at the search's
start (the register bank's copy), the search takes out of the window's
reference words their least-squares fit to one tone for each other carrier
with CANCEL[2] set, and correlates the rest against the feedback. Whatever
each neighbour's trained values, its residual then meets a reference with
no content at its frequency. The trainee's own signal is untouched apart from
that content (three of about 28 degrees of freedom), so a narrowband training
keeps its energy unless a neighbour lies within about 100 kHz.

For a projected reference ``ref' = ref - T``, with ``T`` in the span of the tones
and ``ref'`` orthogonal to them, ``sum ref'[n] * conj(ref[n])`` equals
``|ref'|^2``. At the trained lag the sums therefore keep the plant's angle,
and ``|acc(b)| / E_ref'`` keeps its gain: angle, lag and ``K`` are measured as
before, on the energy ``E_ref'`` of the projected words.

The tones:

- Slot ``s`` is the ``s``-th other carrier in carrier order. Its phase step is
  ``(FCW_TX of that carrier - FCW_TX of the trainee) * 4 >> 16`` turns per
  capture word (bits 29 to 14 of the difference), both taken at the start.
- The phase of window word ``n`` is ``step * (n - 255.5)``, from the window's
  centre, formed as ``step * (2n - 511)`` in 17 bits, and rounded to 16 phases.
  The tone word is ``(8192, 0)``, ``(7568, 3136)``, ``(5792, 5792)`` or
  ``(3136, 7568)`` turned by the quadrant. Centred tones have a real,
  symmetric Gram matrix.

The search runs three prologue passes before its lag periods, each of the
``LAG_PERIOD`` length. Pass ``s`` reads the reference window and forms, on the
correlation trees,

    ``R(s) = sat16((sum over n = 32..479 of ref[n] * conj(tone_s[n])) >> 20)``

and from the tones' phase indices the Gram entry of tones ``s`` and ``s + 1``
as the sum of ``round(1024 cos(2 pi m / 16))`` over the window, ``>> 4``, with
``m`` their index difference. A tone's own entry is 448 x 1024 >> 4 = 28,672.
An unused slot has zero tone, ``R`` and entries.

The solver then factors the Gram matrix (LDL with the diagonal 28,672) and
solves for ``b``, with 16-bit operands on the correlation trees, one product
every five clk_half cycles, and a restoring divider for the two pivots'
reciprocals ``2^26 / d``. A pivot below 2,049 (a tone that two others nearly
span, or two carriers on one channel) drops its tone. Each product is
floored on its own, ``l3`` is kept in Q13, the others in Q15, and every
result saturates to 16 bits; ``model/cll_model.py`` (``projection_solve``)
gives the steps exactly.

After the solve the search projects the reference words ``n = 31..480`` in
order, one word beyond each end of the window (word 31 takes the tones of word
32), and writes the window words
``n = 32..479`` back into the carrier's reference SRAM through the search's
low-pass (srch_wr and srch_wdata, interface chapter, Carrier ports). Each word
takes three clk_half cycles, one for each tone on the correlation trees, and

    ``T[n] = sum over the used tones of b_s * tone_s[n]``
    ``ref'[n] = (sat16(refI[n] - (Re T[n] >> 15)), sat16(refQ[n] + (-Im T[n] >> 15)))``
    ``written[n] = lowpass(ref'[n - 1], ref'[n + 1])``

with both shifts floored (``projected_reference`` and ``reference_lowpass``
in the model). The lag periods then read the written words for the window
reads and the energy reads alike, so ``E_ref`` is the energy of the written
words, and the rest of the search (scores, peak test, CORDIC, validity, ``K``)
is that of release 1.2 on these words and the filtered feedback. The
prologue, the solve and the write-back take about 2,880 clk_half cycles. With
CANCEL[2] of the searched carrier clear, no tone is used, ``T`` is zero, and
the words are written back filtered only.

Narrowband test
~~~~~~~~~~~~~~~

A reference whose band lies within about 60 kHz of the tones is nearly in
their span, and its projection would leave little more than the rounding of
the fit: one channel apart the fit takes about 99% of a 3.1 kHz phasor, and
``K``, taken at the best of 64 nearly equal lags, came out up to 15% high. The
search therefore compares the tones' single fits with the window's energy
before it solves. Each tone alone would take ``|R_s|^2 * 256 / 7`` of the
energy (tone energy ``448 * 8192^2``, ``R`` scaled by ``2^-20``), so with

    ``P = sum over the used tones of (Re R_s)^2 + (Im R_s)^2``
    ``E_raw = sum over n = 32..479 of refI[n]^2 + refQ[n]^2`` (raw words)

the search uses no tone when ``(P << 6) >= E_raw``, that is when the single
fits take 4/7 of the window's energy or more. ``P`` is formed on the
correlation trees by three operations ahead of the solve (15 clk_half
cycles), and ``E_raw`` is the lag energy of the last prologue pass, whose
feedback operand is the reference word. The solve then runs as before, but
every tone word is zero, so ``T`` is zero and the words go back filtered
only (``narrowband_reference`` in the model).

In the model's study (``python3 model/narrowband_study.py --spread``, 24
trainings a carrier, channels 200 to 300) the ratio ``(P << 6) / E_raw`` is
1.9 to 3.5 for a 3.1 kHz phasor one channel from its neighbours, where all 96
trainings then stay within 59 LSB with K 127 to 128 (without the test 64 of
96 miss, K up to 151), and 0.003 to 0.010 eight channels apart. For training
words within 900 one channel apart (``--wideband --seeds 100``) its median is
0.18 to 0.19 a carrier and it reaches 1 in 1 of 400 trainings (1.09), which
then trains unprojected. A narrowband training so close to its neighbours
rests on their cancellation as in release 1.2: it meets the bounds beside
neighbours that keep the plant's values, and it can't tell a neighbour's
residual from its own signal when the neighbours carry errors of their own
(README, Closed and open).

The search has 64 lag periods of 464 cycles after the write-back, so
retraining fits ``32,768 + 128`` clk_half cycles with one lag scored per
period. A SWITCH write cancels the search at any of these steps, and the engine
stays busy until the reads, the solver's operations and the write-back's
products in the trees have drained (at most nine clk_half cycles), so that the
next search starts from a clear pipeline.

In the model's study (``make model-study``, run records Trainings beside
trained neighbours at any spacing and Build of release 1.4) the fit holds
trainings within 546 LSB, a lag within 1 and ``K`` within 3% at every spacing
from one channel to 1 MHz (rms 40 to 82 LSB over 32 retrainings in turn a
spacing). A 3.1 kHz phasor trains valid with its lag kept beside closed
carriers 100 kHz or more away with the projection, and one channel away
without it (Narrowband test). The tones fit a residual that holds still over
the window; a neighbour whose channel signal moves within the window leaves
the part of its residual that the tone does not fit.

Search low-pass
~~~~~~~~~~~~~~~

The down-converter's mixing image lies at twice the IF, and on the lowest and
highest channels it passes the decimator only 19.5 dB down (Decimator). It
then aliases to about 12.8 MHz in the capture, and on channels 0 to 3 the
three closed carriers' images hold 92% to 98% of an open carrier's captured
feedback. The reference holds almost nothing there, but the window's edges
leak the image into every lag's sum: in the model it put a ripple of 2% to 3%
on ``|acc(j)|`` with a period of 3.4 lags, and 6 of 600 trainings of carrier 1
on channels 0 to 3 applied a lag 2 off.

Both streams therefore pass

    ``lowpass(a, c) = rnd(a + c, 1)``

of the words either side, on I and Q alike. It has its zero at 10.8 MHz, is
11 dB down at 12.8 MHz, passes 1 MHz at -0.09 dB and never needs
saturating. The write-back filters the projected reference (above), and
each lag period reads the feedback words ``31 + j .. 480 + j`` and correlates reference word
``n`` with the filtered feedback word ``n + j``. Feedback word 0 lacks a
neighbour and its filtered word is zero, which drops the first term of lag
-32. The energies ``E(j)`` are those of the filtered feedback. At the trained
lag both streams meet the same filter, so ``K`` keeps its scale: over 600
model captures of trainings on channels 0 to 3, ``K`` read 0.90% low on
average with the feedback alone filtered and 0.21% low with both (run record
Build of release 1.4). A lag period reads 450 window words and the same 7
energy words within its 464 cycles, and the write-back and the lag periods
share the filter's delay line and adders.

If the feedback is the reference rotated by ``alpha``, ``acc`` has the angle
``-alpha``. Adding ``alpha`` to ``PHASE`` cancels the rotation, because the
down-converter multiplies by ``exp(-j*PHASE)``. The CORDIC therefore measures
the angle of ``conj(acc)``:

- Input ``X = re``, ``Y = -im``, both 42 bits, then ``x = X >>> 12`` and
  ``y = Y >>> 12`` (30 bits).
- If ``x < 0``: ``x = -x``, ``y = -y``, ``z = 2^19``, otherwise ``z = 0``.
  The angle ``z`` is 20 bits with ``2^20`` as the full circle, and x and y
  are 32-bit registers.
- Sixteen iterations ``i = 0..15``: if ``y >= 0`` then
  ``x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]``, else
  ``x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]``, with
  ``A[i] = round(2^20 * atan(2^-i) / (2*pi))``. The shifts truncate.
- ``theta = rnd(z, 4) mod 2^16``, in the units of ``PHASE``, and the
  magnitude is the final ``x`` (1.647 times the scaled magnitude, within
  32 bits).

The fixed input shift keeps the CORDIC at 32 bits. The angle error is below
2 LSB for accumulator magnitudes from ``2^26`` to ``2^40``, and a training
capture at the nominal plant gives about ``2^33``.

The lag is chosen by the normalized score ``|acc(j)|^2 / E(j)``. An
unnormalized magnitude grows with the feedback energy in the window, so a
reference whose envelope rises over the capture would make ``j = 31`` win.
The comparison works on the CORDIC's scaled inputs and on truncated
energies:

======================== ============================================== ========
quantity                 rule                                           width
======================== ============================================== ========
squared score            ``S(j) = x^2 + y^2``, with ``x`` and ``y`` as  58
                         above (before the half-plane turn)
lag energy               ``F(j) = E(j) >> 12``                          28
reference energy         ``G = E_ref >> 12``                            28
======================== ============================================== ========

The lags are taken in ascending order. A lag with ``F(j) = 0`` is skipped.
The first lag with ``F(j) > 0`` becomes both the best lag ``b`` and the
lowest lag ``m``. A later lag ``j`` replaces ``b`` when
``S(j) * F(b) > S(b) * F(j)``, and otherwise replaces ``m`` when
``S(j) * F(m) < S(m) * F(j)``. Both comparisons are strict, so the earlier lag
keeps a tie. The products stay below ``2^85``.

The peak is distinct when

    ``(S(b) >> 2) * F(m) > S(m) * F(b)``

that is, when the best score exceeds four times the lowest. A reference that
fills a good part of its band gives a ratio of 100 or more in the model, and a
narrowband one gives about 1.002 (below), so the factor of four lies far
from both. The result is:

- distinct peak: ``j* = b`` and ``theta`` is the CORDIC angle of lag ``b``
- no distinct peak: ``j* = 0`` and ``theta`` is the CORDIC angle of lag 0,
  and lag kept is reported
- no lag with ``F(j) > 0``: ``j* = -32``, ``theta = 0``, lag kept clear

Because the stored lag ``L0`` is lag 0 of the capture, a training without a
distinct peak leaves ``L0`` as it is and measures the angle at that lag.

The training is valid when all three of these hold:

- ``E_ref >> 16 >= energy_min`` (TRAIN register, default 128)
- a best lag exists
- ``1024 * S(b) >= G * F(b)``

The test uses the best lag ``b`` whether or not the peak is distinct. Because
``S`` is about ``|acc|^2 / 2^24`` and ``G * F`` about ``E_ref * E(j) / 2^24``,
the last test is ``|acc(b)|^2 >= E_ref * E(b) / 1024``, a normalized
correlation of at least
``rho_min = 1/32``. The limit is this low because ``E(j)`` holds the whole
feedback, and the other carriers' share of it does not correlate with the
reference. A carrier that trains in open loop at GAIN 256 gives one eighth of
the feedback amplitude of a closed carrier with the same reference level, so
beside three closed carriers its normalized correlation is only about
``1/sqrt(193) = 0.072``. The model measures 0.49 for four carriers that train
together at GAIN 256, 0.138 for a carrier at GAIN 256 beside three at GAIN
1023, and 0.012 when that carrier's own transmitter is off. The test
therefore rejects a feedback that lacks the reference when the rest of the
feedback lies outside the reference's band, as the other carriers do. It does
not reject an unrelated signal at the reference's own frequency: the window
holds only about 28 independent reference samples (2.7 MS/s), and the model
measures a chance correlation of 0.30 for such a signal.

The products of the window are formed in two clk_half stages: the Booth
rows and the carry-save tree give a sum word and a carry word, which are
registered and added in the next cycle. The comparisons run on a sequential
unit that adds one shifted operand per clk_half cycle (MSB first). The
multipliers are shift registers, the addend is selected one cycle ahead, and
every decision reads the registered result one cycle after the last step, so
a cycle holds either the adder or a decision. After the window of a lag
period has been summed, the unit takes ``S(j)`` in 31 cycles, the comparison
with the best lag in 31, and, unless the lag became the best, the comparison
with the lowest lag in 30 more, for each of the ``SEARCH_LAGS`` lags of the
period, while the next period reads its window. After the last period it
also runs the validity test and the peak test (30 cycles each). The tail
depends on the data: it is shorter when a lag of the last period becomes
the best, and when no lag has feedback energy. With SEARCH_LAGS = 1 the
search ends within about 97 clk_half cycles of its last lag period,
inside the 128 of the retraining bound, and edge A or F can fall anywhere
within that bound. RETRAIN reports the count of each training
(test=workload reads 32,729). The search is built for SEARCH_LAGS = 1 only:
the neighbour projection's prologue, solver and write-back use the one lag's trees, and
with two lags the score unit's tail would also pass the bound.

The sequencer writes ``PHASE = phi0 + theta`` and ``L0 + j*`` (clamped to 0
to 63) only after a valid training.

The normalization removes the drift towards the last lag, but it can't
resolve a lag that the signal does not carry. For a constant-phase reference
whose envelope changes by 10% over the capture, the normalized scores of all
64 lags differ by 2.1e-3 to 2.6e-3 of their value in ``make model``. The
best score then lands on an arbitrary lag (-5, -20, -31 and +29 for four such
captures whose true relative lag is 0, where the unnormalized magnitude gives
+31 or -32). The peak test finds no distinct peak in all four, so the lag is
kept and the angle at lag 0 is within 14 LSB of the plant's.

The same holds for any narrowband reference. A 25 kHz channel signal has a
correlation that changes by less than one part in a million over the 64
lags, so its peak is not distinct and the stored lag stays. In the model a
3.1 kHz tone keeps the lag with the angle within 1 LSB, while a pseudo-random
training reference recovers the lag exactly and the angle within 32 LSB. The
test compares the peak with the lowest score, not with the scores just
outside the peak, so a wideband reference weak enough to leave a low peak
among large sidelobes still passes it, and such a training is rejected only
when it also fails the validity test.

Model
-----

``model/cll_model.py`` follows the carrier register by register on clk_dsp
edges, with the summer, a plant and the search. The plant takes the DAC word
of ``delay`` edges before, rotates the IF by ``rotation`` (using the
quadrature IF that the model forms beside the real one), scales it by
``gain`` and rounds it to 12 bits. ``python3 model/cll_model.py --check``
compares the generated RTL tables with the model, and checks the reference
interpolator, the loop latency on both clk_half phases, the CORDIC, the
search against the plant's known phase and lag (also with a reference whose
envelope rises over the capture, where the unnormalized magnitude would pick
``j = 31``), the kept lag and its angle for narrowband and constant-phase
references, the validity test on a silent and on an unrelated reference, and
the closed loop over the plant delays and gains above, the residual
split on carriers 25 kHz, 200 kHz and 3.2 MHz apart, the gain estimate
``K`` of every search and residual-split training against the plant's 128
(3%), and with the neighbour projection retrainings in turn one channel,
200 kHz and 1 MHz apart that keep every trained value, a 3.1 kHz phasor
beside carriers 200 kHz apart, and eight trainings on channels 0 to 3. It
prints one PASS or FAIL line per check and exits non-zero on any failure.
``--selftest-bad`` applies ``theta`` with the wrong sign, expects a latency of
32, gives every carrier of the residual split a share of 1 and turns the
neighbour projection off, so it must end in failure.

``--study`` runs the earlier schemes' adjacent cases against the same
bounds and prints MEETS or MISSES for each. It is a record, not a check, and
always exits zero.

The adjacent-carrier cases run the carriers through the plant of the
workload (delay 31, gain 0.25, rotation 0.7 rad) with each ``PHASE`` at the
plant's value, 200 samples in open loop and then closed. The channels are
those of the testbench's channel set-up (channel 0 at 15.2 MHz, 25 kHz
apart), the references are constant with magnitudes 2,400, 2,000, 2,800 and
1,600, and the feedback and DAC amplitudes at each carrier's frequency are
taken over two windows of 27,648 clk_dsp cycles after 1,500 closed samples.
The residual split's checks apply the bounds on the feedback amplitude, the
drift and the limit, and not the DAC bound, because with the PA the DAC
carries the predistortion. The table below is the record of ``--study``.
The expected feedback amplitude is ``|ref|/8`` and the bench's bounds are 3%
on it, 5% on the DAC amplitude and 1% drift between the windows, with no
output limit in the windows. Settling is the first loop sample after which
the error, averaged over 27 samples (whole periods of the 12.8 MHz mixing
image), stays within 5% or 1% of the reference.

============================== ====== ================================= ================= ========
channels                       GAIN   feedback amplitude (expected)     settled 5% / 1%   result
============================== ====== ================================= ================= ========
60, 188, 316, 444 (3.2 MHz)    256    300.0, 250.0, 350.0, 200.0        108 / 108         pass
240, 241                       256    300.0, 250.0 (300, 250)           1,593 / never,    miss
                                                                        limit acts
0, 1, 2, 3                     256    231.8, 244.6, 296.5, 178.6        never, limited    miss
0, 1, 2, 3                     128    300.5, 249.1, 349.8, 199.1        1,971 to 14,256   miss
                                                                        / never, limited
0, 1, 2, 3                     64     300.3, 249.0, 349.8, 199.2,       6,507 to 12,663   miss
                                      drift up to 5.7                   / never, limited
0, 1, 2, 3, no cancellation    256    120.0, 82.3, 72.0, 97.6           never, limited    (R1)
0, 1, 2, 3, export ``K * u``   256    300.6, 250.3, 349.8, 199.8        54 / 81 to 108    pass
0, 1, 2, 3, export 0.9 K u     256    232.3, 192.6, 269.4, 154.6        never at 1%       (gain)
0, 1, 2, 3, export 1.1 K u     256    416.5, 347.6, 489.7, 273.0        never, limited    (gain)
============================== ====== ================================= ================= ========

A training at GAIN 256 on a pseudo-random reference, started 12,000 LSB away
from the plant's phase, writes back (bound 546 LSB, 3 degrees, in
``--study``, and 180 LSB in the residual split's checks):

========================================================== ================ ========
case                                                       phase error      result
========================================================== ================ ========
channel 1 alone                                            -6 LSB           pass
channel 240 beside 241 closed at GAIN 256                  -1,155 LSB       miss
channel 1 beside 0, 2 and 3 closed at GAIN 64              +966 LSB         miss
channel 1 beside 0, 2 and 3 at GAIN 64, no cancellation    +2,982 LSB       (R2)
channel 240 beside 241, export ``K * u``                   +2 LSB           pass
channel 1 beside 0, 2 and 3, export ``K * u``              -1 LSB           pass
channel 1 alone, residual split                            -6 LSB           pass
channel 240 beside 241, residual split                     +13 LSB          pass
channel 1 beside 0, 2 and 3, residual split                -1 LSB           pass
========================================================== ================ ========

The residual split's checks give 300.0, 250.0, 350.0 and 200.0 on channels
0 to 3 with the linear plant, 299.6, 249.9, 349.8 and 199.6 with the PA at
Asat 6000, 297.0, 244.8, 344.8 and 197.1 on channels 0, 8, 16 and 24 with
the PA, and 300.0, 250.0, 349.9 and 200.0 at 3.2 MHz with the PA, all
without drift or limit. The 3.2 MHz case is unchanged by the cancellation. At 25 kHz the
reference-based cancellation brings the amplitudes to within 0.5% of their
targets at GAIN 128 and 64, where the uncancelled loops reach less than
half, but no adjacent case meets the bench's bounds, for the reasons given
under Earlier schemes. The check also prints each loop output's rms
about its mean (after 27-sample averages), which is 12 to 43 at 3.2 MHz,
4,868 for two carriers one channel apart, 1,253 to 2,082 for four at GAIN 64
and about 60 with the export of ``K * u``. The rows marked export ``K * u``
run the transmit export with the exact ``K`` of the
nominal plant (128/1024) and the plant's true lag of 16 samples, and the
rows with 0.9 and 1.1 show its sensitivity to the gain estimate. A probe
that exported the training carrier's corrected feedback instead of zero (not
kept in the model) wrote back a phase 9,025 LSB off, because the delayed
feedback returns the closed neighbours' own errors into their loops.

Model vectors
-------------

A carrier of the model starts as the RTL after reset, with no reference
delay and the cancellation off, and a case switches the cancellation on as
the host does with CANCEL. ``model/gen_cases.py`` writes the vectors in
``tests/cases`` that the RTL matches, and the open-loop and search vectors
came out unchanged when the cancellation was built.

``model/gen_cases.py`` writes the vectors into ``tests/cases``. Every file is
plain hexadecimal for ``$readmemh``, one word per line.

============================= ======= ===== ==================================================================
file                          words   width contents
============================= ======= ===== ==================================================================
model_ref_in.hex              40      32    reference samples ``{I, Q}`` at 2.7 MS/s: eight full-scale
                                            corners and steps, then a 20 kHz tone of magnitude 10,362
model_ref_interp.hex          688     32    reference interpolator output ``{I, Q}`` from phase 0 of the first
                                            sample, one word per clk_qtr edge, preceded in hardware by zeros
model_tx_open.hex             2775    16    ``tx_data`` in open loop, one word per clk_dsp edge, starting with
                                            the first word that the first reference sample reaches
model_dac_open.hex            2775    14    ``dac_data`` for the same run with the other three carriers idle,
                                            starting two edges after the first ``tx_data`` word
model_search_ref.hex          512     32    reference capture SRAM contents, address 0 to 511
model_search_fb.hex           512     32    feedback capture SRAM contents for the same run
model_search_lags.hex         64      96    ``{S(j)[63:0], F(j)[31:0]}`` for lags -32 to 31
model_search_result.hex       2       32    result in the RESULT register layout (``[15:0]`` theta,
                                            ``[21:16]`` ``j*``, ``[30]`` lag kept, ``[31]`` valid training
                                            at the default energy_min), then ``G``
model_envelope_ref.hex        512     32    reference capture of a training reference whose envelope rises
                                            linearly from 0.1 to 1 over the capture
model_envelope_fb.hex         512     32    feedback capture for the same run
model_envelope_result.hex     2       32    as ``model_search_result.hex``, for the envelope run
model_cancel_adc.hex          1500    12    ADC words of the first cancellation run, one per clk_half edge from
                                            a clk_qtr edge on
model_cancel_dac.hex          3200    14    ``dac_data`` of that run from its first non-zero word
model_cancel_quarter_adc.hex  1500    12    as ``model_cancel_adc.hex``, for the second cancellation run
model_cancel_quarter_dac.hex  3200    14    as ``model_cancel_dac.hex``, for the second cancellation run
model_cancel_turning_adc.hex  1000    12    ADC words of the turning-NCO run, as ``model_cancel_adc.hex``
model_cancel_turning_dac.hex  36800   14    ``dac_data`` of that run from its first non-zero word, 1,600 words
                                            for each LOAD distance of 392 to 480 clk_dsp cycles in steps of 4
model_cancel_rewrite_dac.hex  38400   14    ``dac_data`` of the first run's ADC words at the shares 1/2 and 1/4
                                            with carrier 0's PHASE written again, 2,400 words for each write
                                            edge of 1,196 to 1,256 clk_dsp cycles after the first ADC word in
                                            steps of 4
model_cancel_gate_dac.hex     38400   14    as ``model_cancel_rewrite_dac.hex``, with carrier 0's CANCEL
                                            written to 1 (bit 2 clear) instead of PHASE
model_saturate_adc.hex        1500    12    ADC words of the saturation runs, as ``model_cancel_adc.hex``
model_saturate_dac.hex        3200    14    ``dac_data`` of the first saturation run from its first non-zero
                                            word
model_saturate_turned_dac.hex 3200    14    as ``model_saturate_dac.hex``, with the feedback phases swapped
============================= ======= ===== ==================================================================

The open-loop run loads ``FCW_TX = 0x40000000`` (43.2 MHz), ``GAIN = 384``
and ``MODE = 1`` before the first reference sample, with zeros ahead of it.
That word repeats the NCO phase on every clk_qtr edge, so the vectors don't
depend on the edge at which LOAD took effect, and the transmit NCO steps
through 0, 90, 180 and 270 degrees (plus the table's half step). A bench
aligns on the first non-zero ``dac_data`` word and compares from there. The
reference samples must arrive in consecutive scheduler frames (no underflow
between them).

Each cancellation run closes two carriers on zero references with
``FCW_TX = FCW_FB = 0``, so both NCOs hold their phase and the vectors don't
depend on the LOAD edge. Both carriers have LOOP 0x21, the other two are
idle with the cancellation off, and the ADC words are uniform in -400 to
400 with the first set to 300 (seeds 29 and 30):

======= ======= ========== ===== ==== ===================== ====
run     carrier PHASE      K     L    CANCEL                GAIN
======= ======= ========== ===== ==== ===================== ====
first   0       0x2468     150   9    4, low-passed whole   256
first   1       0x9ABC     100   20   5, 1/2                300
second  2       0x1357     100   40   6, 1/4                256
second  3       0xE0F1     120   2    4, low-passed whole   200
======= ======= ========== ===== ==== ===================== ====

The model runs each pair as its carriers 0 and 1, which gives the same DAC
words because the summer adds all four. The runs cover the model, the
delay line with both clamps of ``L``, both rotations, the sum, the low-pass
and the shares of 1/2 and 1/4 on all four carriers. Because the NCOs hold
their phase, each rotation multiplier sees only the Booth digits of one
cosine and one sine per carrier. A third run therefore turns the feedback
NCO (``FCW_FB = 0x12345679``, ``FCW_TX = 0``) on one carrier alone, with
``PHASE = 0x5A5A``, ``K = 140``, ``L = 4`` (so the delay-line read passes
every stage of its multiplexer), CANCEL 6 and GAIN 256. Its phase then
depends on the distance from the LOAD edge to the first ADC word, which the
ports don't show, so the model writes the DAC words for every distance that
the bench can produce, and exactly one must fit, at a LOAD edge inside the
window of the LOAD write. The bench runs it on each of the four carriers.
Bench run test=workload compares every DAC word of the three runs, and a
vector word changed by one LSB fails it. The same run then closes carriers 0,
2 and 3 at shares of 1/2, 1/4 and the low-passed whole beside carrier 1 in
open loop, and carrier 1 at the low-passed whole beside carrier 0 in open
loop, and requires every DAC word to stay zero under the random ADC words
(``cancel_en`` low). The words must also stay zero with all four carriers
closed at a share of none, and they must reach the DAC once carrier 0 is
closed alone at 1/2. The open carrier's residual is exercised only by
test=adjacent, through the loops' amplitudes and the training's phase.

The decimator saturates only on a full-scale input at the band edge, which
the loops never produce, so two saturation runs drive it from the ADC. All
four carriers are closed on zero references with the cancellation off,
GAIN 256, LOOP 0x21, ``FCW_TX = 0x40000000`` and ``FCW_FB = 0``. The ADC
words are uniform in -100 to 100 (seed 37), with a burst of eight
full-scale words (two low, four high, two low) every 60 to 64 words and of
alternating sign. Each burst brings the taps to 36/32 of full scale in
either clk_qtr phase. PHASE 0x4000 on carriers 0 and 2 and 0 on carriers 1
and 3 put the bursts on the Q rail of the first two and the I rail of the
others, and the second run swaps the phases, so every rail of every carrier
saturates 12 times high and 12 times low. The transmit NCO's quarter turn
per clk_dsp cycle brings both rails of ``u`` to the DAC whichever clk_qtr
edge took the LOAD, and GAIN 256 keeps ``u`` inside its limit, so a
saturated word one LSB off changes the DAC words. Bench run test=fullscale
compares every DAC word of both runs.

The search vectors come from an open-loop run with a pseudo-random training
reference (magnitude up to 4000 per component), ``GAIN = 1023``,
``FCW_TX`` at 21.6 MHz minus 1.0125 MHz, ``PHASE = 5000``, ``L0 = 4`` and a
plant with delay 11, gain 0.25 and rotation 0.4 rad. The expected result is
``j* = +7`` (true delay 11 loop samples) and ``theta = 20941``.
