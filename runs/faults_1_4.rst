Trainings beside trained neighbours at any spacing
==================================================

Release 1.3's search filter (RTL of 48af6ca) bounded retrainings in turn only one channel apart.
The filter is a first-order high-pass with its corner near 860 kHz: it takes out a neighbour's
residual only within about 100 kHz of the trainee, and it takes a narrowband trainee's own signal
with it. Three faults follow, and we wrote a bench test for each on test=adjacent's plant and
references.

Tests on release 1.3
--------------------

test=spacing runs test=adjacent's retrainings in turn (eight, shuffled, nothing restored) on the
plans 274, 314, 354, 394 (1 MHz apart) and 204, 212, 220, 228 (200 kHz apart), each with CANCEL 4.
test=narrow_cancel trains carrier 1 of the 200 kHz plan on a 1,500 phasor turning at 3.1 kHz and
expects a valid training with L0 kept. test=low_channels trains carrier 1 ten times on channels 0
to 3 (CANCEL 6) beside the plant's values, with ``+trainings=N`` for longer runs. On the release
1.3 RTL (bench of this tree on a checkout of 20e27aa):

::

    spacing, 1 MHz: 8, worst phase 25014 LSB, 5 beyond 546 LSB; K 175, 159, 164, 348, 1023;
      lags 19, 24, 18, 18; closed carriers CAR_STATUS 0x03
    spacing, 200 kHz: 8, worst 29401 LSB, 5 beyond 546 LSB; K up to 1023; lags 0, 14, 12, 0
    test spacing: 404 checks judged, 69 failures
    narrow_cancel: switch state 6 after 1501 us, 3 entries into RETRY, RESULT_1 0x40004707,
      STATUS 0x212
    low_channels: rms phase error 270.0 LSB, worst +404 LSB, 0 beyond 546 LSB
    low_channels +trainings=160: rms 234.6 LSB, worst +1026 LSB, 4 beyond 546 LSB (+731, -563,
      +1026, -578); one lag 14; K 132 and 133

test=low_channels at its sign-off length does not fail on release 1.3; only the 160-training run
does.

Cause
-----

A closed neighbour's residual in the open carrier's capture is its channel signal scaled by its
model error. The 448-word window holds only about 28 independent samples of a training reference,
so the reference correlates with that residual by chance wherever it lies in the reference's band,
and every training hands part of its neighbours' errors on to its own. Over the window the residual
is close to a tone at the neighbour's offset.

Mend: the neighbour projection
------------------------------

The search fits one tone for each other carrier with CANCEL[2] set to the reference window, by
least squares, and correlates what the fit leaves against the feedback (datapath chapter,
Neighbour projection). The fitted reference has no content at the neighbours' frequencies,
whatever their trained values, and at the trained lag the sums keep the plant's angle and gain.
Three prologue passes measure the reference against each tone on the correlation trees, a solver
on the same trees solves the 3 x 3 system (LDL, 16-bit operands, a restoring divider for two
pivots), and each lag period takes the tones' share off every window reference word. The filter
and its module are gone. The lag periods are 480 clk_half cycles, so that the prologue and the
solve fit the retraining bound.

Two forms were tried first and not kept:

- An exact float projection in the model met every case, and fixed-point forms with the bins
  taken from every 8th or 16th word did not (the 12.8 MHz mixing image aliases into them on
  channels 0 to 3).
- Correcting only the applied lag, from F = sum of fb * conj(tone) at that lag in four passes
  after the peak test, left the lag choice on the uncorrected scores. The model study then had 1
  of 32 trainings 500 kHz apart at -1,615 LSB and 1 of 32 at 1 MHz at +890 LSB, with lags 2 and 4
  off; correcting every lag in the same model removed every miss. The RTL of that form matched
  the model in the search vectors and was not kept.

Tones on 8 phases would save two thirds of the turned weights' registers but missed in the model
(3 of 24 trainings one channel apart and 1 of 24 on channels 0 to 3 outside the bounds); 16 phases
met every case of the same runs.

Results
-------

Bench of this tree (RTL of 61d6519, the sign-off's Verilator bench with root__0 compiled as a slow
class; all twelve runs pass):

============================================== ============================================
test                                           result
============================================== ============================================
spacing, 1 MHz apart                           8 retrainings, worst 115 LSB, lag 16, K 126
                                               to 128, no limit, afterwards 300.0, 249.9,
                                               349.8, 199.9
spacing, 200 kHz apart                         8 retrainings, worst 95 LSB, lag 16, no
                                               limit, afterwards 301.6, 249.9, 351.1, 200.4
narrow_cancel                                  valid, lag kept (L0 14 written back), phase
                                               5,102 against the plant's 5,103
low_channels                                   10 trainings, rms 193.2 LSB, worst -331 LSB
adjacent                                       8 retrainings, 8 to 133 LSB, lag 16, K 126
                                               to 128, afterwards 300.0, 249.8, 350.0, 200.0
workload                                       RETRAIN 32,469 clk_half cycles (bound 32,896)
apply_wait                                     RETRAIN at most 32,483
============================================== ============================================

Longer runs of the same binary, outside the sign-off, each a listed miss where it misses:

::

    spacing +trainings=32: 32 retrainings 40 channels apart, worst 132 LSB; 32 at 8 channels,
      worst 86 LSB; no check failed
    low_channels +trainings=160: rms 157.3 LSB, worst +542 LSB, 0 beyond 546 LSB; one lag 18
      (the plant's 16) and one K 132 failed
    adjacent +trainings=200: worst 393 LSB, 0 beyond 546 LSB; K 124 twice and 132 twice failed
      (3.1% off)

The model's study (``make model-study``, four seeds of each case, the projection against release
1.2's search on the same input):

======================================== =========== ========= ====== ======= ==== === ====
case                                     search      trainings rms    worst   >546 lag K>3%
======================================== =========== ========= ====== ======= ==== === ====
retrain in turn, one channel apart       projection  32        46     +130    0    0   0
                                         release 1.2 32        11,851 +32,688 22   11  21
retrain in turn, 200 kHz apart           projection  32        43     -92     0    0   0
                                         release 1.2 32        13,936 +29,889 25   14  26
retrain in turn, 300 kHz apart           projection  32        53     -104    0    0   0
                                         release 1.2 32        13,163 +28,621 23   14  26
retrain in turn, 500 kHz apart           projection  32        77     +204    0    0   0
                                         release 1.2 32        11,074 +30,507 21   12  23
retrain in turn, 1 MHz apart             projection  32        39     -80     0    0   0
                                         release 1.2 32        3,335  -17,252 15   6   15
carrier 1, 1 MHz apart, neighbours K +-1 projection  32        42     +115    0    0   0
                                         release 1.2 32        368    -1,227  3    1   17
carrier 1, channels 0 to 3               projection  32        136    +348    0    0   0
                                         release 1.2 32        114    -273    0    0   0
narrowband, 200 kHz apart                projection  4         10     +14     0    0   0
narrowband, 100 kHz apart                projection  4         12     -19     0    0   0
narrowband, one channel apart            projection  4         541    +714    2    0   2
                                         release 1.2 4         21     +26     0    0   0
======================================== =========== ========= ====== ======= ==== === ====

``make search-vectors`` compares the search, its CORDIC and gain estimate with the model on five
cases (unprojected; projected 1 MHz apart; a narrowband trainee 200 kHz apart; two tones alike, so
that a pivot drops; full-scale words), every lag's S and F and the result word for word; it fails
with search_cancel held clear (266 mismatches) and with one feedback word flipped (130).

Size
----

The projection does not fit the top's cell bar. ``make top-synth`` and ``signoff run --only size``
on this tree:

::

    FAIL  size         1 of 2 items passed, 6 s
            fail cells: 44653 cells (at most 42000), buffers and ties aside; 28000 planned

u_search takes 24,083 cells and its solver 3,349 (release 1.3: 22,849 with the four filters, whose
bodies took 3,543 cells without buffers). The first form measured 45,598. Taking out one part at a
time in the top's synthesis of scratch copies (38 s a run, not kept), without buffers:

============================================= ===========
part                                          cells
============================================= ===========
projected reference (before one sum: 2,065)   about 1,640
of which the selection of the turned weights  688
tone generators and Gram sums                 about 1,240
turned weights' registers (288 flops)         890
rest of the solver                            about 2,000
FCW_TX differences (full 32-bit, first form)  848
============================================= ===========

Three changes of this tree took 945 cells off the first form: the FCW_TX fields are subtracted
without the borrow of the bits below, the tone phase carries the index's half step, and the
projected reference is one five-operand sum with the negations' ones. The top has not been laid out
with this RTL, and neither level has been signed off on it. The carrier's RTL is unchanged.

Write-back form
---------------

A smaller form writes the projected reference back into the carrier's reference SRAM once the solve
is done, so that the lag periods and the reference energy read projected words and no lag period
forms ref - T. It is kept outside the build as ``runs/search_writeback.patch`` (against 229d42e;
``make tables`` then rewrites the search vectors).

- Three beats a window word put a tone in the reference's place and its b, conjugated by the
  feedback digits, in fb's; the accumulators sum b * tone, and sat(ref - T >>> 14) goes back on the
  third beat through two new carrier ports, srch_wr and srch_wdata (clk_half port registers, and the
  capture's reference write while the capture is idle). The write-back takes 1,353 clk_half cycles,
  so the lag periods drop to 464.
- The turned weights, the projected-reference sum and the solver's energy steps go; one subtractor
  forms the three FCW_TX steps and start phases in the prologue's first three cycles; the share is
  summed in 19 bits, since three saturated weights reach 3 x 23,170.
- The carrier's pins, 272 with the 33 new ones, end at x 312.00 um with the search group at two
  tracks as the register and cancellation groups are.

Measured on a scratch tree of that patch:

============================================== ============================================
check                                          result
============================================== ============================================
``make search-vectors``                        five cases match word for word; fails with
                                               search_cancel held clear (265) and one word
                                               flipped (130)
``make model``                                 passes (E_ref from the written words)
``make model-study``                           as this tree's: every case within the bounds
                                               (rms 9 to 136 LSB) except the narrowband
                                               trainee one channel apart, 3 of 4 beyond 546
                                               LSB (worst +765) and 2 with K over 3%
top synthesis (carrier views of make           ``signoff run --only size`` passes: 41,990
carrier-place of the same tree)                cells, buffers and ties aside, of 42,000
                                               (u_search 20,555 and its solver 1,876)
carrier synthesis and ``make carrier-check``   38,861 cells; die 919.68 x 1,470.42 um at 54%;
                                               check passes
``make four-state``, ``make probes``           pass
bench, twelve runs                             eleven pass; test=switch_cancel fails, K 133 at
                                               the switch of carrier 0 to channel 140
spacing                                        worst 96 LSB 1 MHz apart, 76 LSB 200 kHz apart,
                                               K 127 to 128
narrow_cancel                                  valid, L0 kept, 3 LSB off
low_channels                                   rms 81.9 LSB, worst +171 LSB
adjacent                                       worst 153 LSB
RETRAIN                                        32,705 clk_half cycles; apply_wait at most 32,719
adjacent +trainings=200                        worst 308 LSB, lag 15 to 17, K 126 to 130, no
                                               check failed
low_channels +trainings=160                    rms 148.5 LSB, worst +514 LSB; lags 18 and 14 and
                                               one K 132 failed
spacing +trainings=32                          worst 183 and 112 LSB, no check failed
============================================== ============================================

The form was not taken at first: its bench failed test=switch_cancel (below), and it left 10 cells
under the bar. It became the RTL of release 1.4 once test=switch_cancel ran with CANCEL[2] set as
the host rule keeps it and cell savings elsewhere in the search gave the top room (run record Build
of release 1.4).

K in test=switch_cancel
-----------------------

test=switch_cancel trains carrier 0 on channels 20 to 180 while carrier 1 runs closed on channel
400, 260 channels (6.5 MHz) away, every carrier on training words and CANCEL clear. Carrier 0's
feedback capture of the switch to channel 140 holds carrier 1's signal at 0.14 to 0.16 cycle a word
(the capture runs at 43.2 MS/s): 96% of the feedback words' energy, about 35 times the trainee's own,
while the reference lies within 0.05 cycle a word. By reasoning, the 448-word rectangular window
passes about 1/(pi x 44.8) of that signal's amplitude into S at 0.1 cycle a word apart, which moves
K by a few percent, so the check of K within 3% passes or fails with the capture's timing. A scratch copy of the bench that delays the switch by 0 to 1,050 clk_dsp cycles (eight
windows, not kept) gave at channel 140:

================================= ========================================
RTL                               K (the plant's 128)
================================= ========================================
release 1.3 (48af6ca)             130, 131, 132, 131, 132, 131, 132, 132
this tree (61d6519)               128, 129, 132, 131, 132, 131, 129, 131
write-back form                   133, 135, 131, 131, 130, 130, 130, 132
================================= ========================================

and on this tree's RTL at channels 20, 60, 100 and 180 (four windows each) K 125 to 132. 132 is
3.1% off and fails. Without the delay the windows are the sign-off bench's: 128 on this tree and
130 on release 1.3's RTL, which pass, and 133 on the write-back form. The write-back form's row
was run before its 19-bit sum, which a search without tones does not reach. The leak is not the projection's: with CANCEL clear the
search has no tones and correlates the reference as release 1.2 did. The captures were read from
the bench's SRAM models by a scratch probe and fitted offline.

On twelve such captures of this tree's RTL (three windows, four captures of carrier 0 each) an
offline correlation in floating point gives K 125.9 to 132.6 with the search's rectangular window
(128.5 and 132.4 where the RTL wrote 128 and 132), 127.0 to 130.6 with a Hann taper, and 127.5 to
130.6 with the feedback band-limited to 0.06 cycle a word before the correlation. Neither form is
in the RTL or the model.

Open
----

This record's open items moved to the run record Build of release 1.4, which takes the write-back
form, runs test=switch_cancel with CANCEL[2] set and measures the narrowband trainings one channel
apart.
