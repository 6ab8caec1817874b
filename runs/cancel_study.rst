Neighbour cancellation study
============================

Model of commit d15ad24, ``python3 model/cancel_study.py`` (3 processes,
about 7 minutes), and ``python3 model/cll_model.py --study`` for the earlier
schemes' checks. The runs decided the scheme of the datapath chapter,
Neighbour cancellation. The script prints PASS or FAIL for each case against
the bounds below and exits zero, because it is a record and not a check.
``make model`` holds the design's cases as checks.

Set-up: the workload plant (delay 31 clk_dsp, gain 0.25, rotation 0.7 rad),
constant references of magnitude 2,400, 2,000, 2,800 and 1,600 closed
together after 200 open-loop samples, GAIN 256, ``K`` 128/1024 and ``L`` 16
unless a case says otherwise. The figure is each carrier's ADC tone against
its target over the last of two 27,648-edge windows. A case passes when all
are within 3%, drift by less than 1% between the windows and no loop reaches
the limit. Trainings and switches run on modulated references. The PA is a
Rapp model (p = 2) on the composite DAC envelope ahead of the plant.

Cause
-----

The transmit export corrects the shared residual once per loop, so with
closely spaced carriers it is corrected four times. Under compression the
air carries ``sum(ref) - 3D``, a ``K`` error shows three times, and a long
lag lets the model errors of four loops add up to instability::

     2 FAIL transmit, Asat 6000, channels 0-3: +24.5% dac +53.6% s15255 LIM; +50.6% ...
     4 FAIL transmit, K +10.2% on all: +38.9% dac +38.7% s15309 LIM; +39.0% ...
     5 FAIL transmit, lag +10 on all: -18.3% dac -18.5% s15309 LIM; -0.2% ...
     6 FAIL transmit, carrier 1 switches to channel 5: neighbours rms/block-max 5.1/21.9%, 3.5/15.0%, 7.6/32.8% LIM

Fix
---

Residual split: each loop takes its own model plus a share of the residual,
with shares of 1/4 or 1/2 by the number of carriers within 100 kHz, the
whole residual through a low-pass (one pole near 54 kHz) for a carrier
alone, and the residual switched off while a carrier is in open loop. The
rows marked "by spacing" are that design::

     2 PASS split, Asat 6000, channels 0-3: -0.1% dac +4.1% s15066; -0.1% ...
     3 PASS split by spacing, Asat 6000, 3.2 MHz: +0.0% dac +3.9% s162; -0.0% ...
    3a PASS split by spacing, Asat 6000, spacing 8: -1.0% dac +2.6% s15309; -2.1% ...
     4 PASS split, K +10.2% on all: -0.2% dac -0.2% s15174; -0.1% ...
     5 PASS split, lag +10 on all: -0.0% dac -0.0% s189; -0.0% ...
     6 PASS split, carrier 1 switches to channel 5: neighbours rms/block-max 0.0/0.0%, 0.0/0.0%, 0.0/0.0%
     7 PASS split, train 1 beside (0, 2, 3), GAIN 1023 level 4000: phase -2 LSB valid True j* 0 K est -0.02% ...

The unfiltered share of 1 for a carrier alone was the first version. It
missed 3% with carriers 200 to 800 kHz apart under the PA, because the
neighbours' loops still have closed-loop gain at the carrier's frequency::

    closed-loop gain of one loop at an offset: 25 kHz 1.00, 100 kHz 0.99, 200 kHz 0.95, 400 kHz 0.77, 800 kHz 0.37, 3200 kHz 0.08

Before and after
----------------

============================================= ========================= ========================= ==============
case                                          no cancellation           transmit export           residual split
============================================= ========================= ========================= ==============
channels 0-3, linear                          -79.4% to -51.2%, limited -0.1% to +0.2%            within 0.0%
channels 0-3, Asat 9000                       -79.4% to -51.2%, limited +2.6% to +3.8%            within 0.0%
channels 0-3, Asat 6000                       -79.4% to -51.2%, limited +24.5% to +50.6%, limited -0.2% to -0.1%
0, 8, 16, 24 (200 kHz), Asat 6000             -31.2% to -10.4%, limited not run                   -2.1% to -1.0%
0, 16, 32, 48 (400 kHz), Asat 6000            -7.8% to 0.0%, limited    not run                   -1.0% to -0.3%
3.2 MHz, linear                               within 0.0%               not run                   within 0.0%
3.2 MHz, Asat 6000                            within 0.0%               not run                   within 0.0%
K +1.6% / +4.7% / +10.2% on all               n/a                       +5.0% / +16.2% / +39.9%   within 0.2%
lag +10 on all                                n/a                       -18.3% to -0.2%, limited  within 0.0%
PHASE ±546 LSB on all                         n/a                       up to +5.2%               up to +0.9%
carrier 1 switches, neighbours' block error   not run                   up to 32.8%, limited      0.0%
training beside closed neighbours (bound 180) not run                   -1 to +29 LSB             -6 to +22 LSB
============================================= ========================= ========================= ==============

The reference export (``--study``) leaves channels 0 to 3 limited at -22.7%,
-2.2%, -15.3% and -10.7%.

Unfiltered shares between the two regimes, four carriers ``s`` channels
apart at Asat 6000 (worst carrier), against the design::

    s = 8  (200 kHz): 1/4 -3.9%   96 -3.5%  128 -3.1%  192 +2.2%  1 +5.0%  320 +8.2%   design -2.1%
    s = 16 (400 kHz): 1/4 -4.3%   96 -4.2%  128 -4.1%  192 -3.9%  1 -3.7%  320 -3.5%   design -1.0%
    s = 32 (800 kHz): 1/4 -4.2%   96 -4.0%  128 -3.9%  192 -3.6%  1 -3.3%  320 -3.0%   design +0.1%

The plain design fails at every spacing from 2 to 32 channels with loops in
the limit. The design passes at 2, 4, 5, 6, 8, 12, 16 and 32 channels with
the linear plant, at Asat 9000 and at Asat 6000.

Lag match of one carrier alone at share 1 (27-sample block mean of
``fb - K u``, LSB rms)::

    L 14: 0.86, L 15: 0.73, L 16: 0.96, L 17: 1.38, L 18: 1.87

Not met and not checked
-----------------------

* A written-back phase ±2,000 LSB off on all four carriers gives +3.2% and
  fails. The model's training bound is 180 LSB.
* The residual split's loop error, in 27-sample blocks, does not stay within
  1% under the PA (the ``s`` column reads 15,000 and more) although the air
  amplitude is within the bound. The residual carries intermodulation beats
  that the loops follow. The study measures only the carrier tones, not the
  in-band error of modulated carriers under the PA.
* Spacings between 800 kHz and 3.2 MHz, and PA models other than the Rapp
  model, were not run.
* Neighbours' error during a switch or a training is measured on their own
  model ``K * u(n - L)``, which equals their content only with the linear
  plant and exact ``K`` and ``L``.
* The ``dac`` column of the PA cases carries the predistortion and is not a
  bound there.
* The lag-match line uses share 1 without the low-pass.
* Nothing was run on the RTL, which has no cancellation. test=adjacent still
  fails.
