Trainings beside trained neighbours
===================================

Release 1.2 (RTL of 314a41b) bounded a training beside three closed carriers only when those
carriers held the plant's exact K, L and PHASE: test=adjacent wrote the plant's values back after
each of its retrainings. In a radio a closed carrier holds what its own last training wrote, so a
training normally follows trainings of its neighbours. The open carrier's captured feedback is its
whole residual ``d - N``, and ``N`` removes each closed neighbour only as accurately as that
neighbour's model matches the plant. A neighbour's feedback is its reference (1,600 to 2,800 here)
while the trainee's, at GAIN 256 in open loop on training words within 900, is about a hundred, so
one K step of a neighbour (1 in 128) leaves 12 to 22 LSB of slowly turning residual in the capture.
The 448-sample window spans a quarter period of a carrier 25 kHz away and does not average it out.
Each training's own error then spoils the next one, and the errors grow.

Test
----

test=adjacent now retrains all four carriers in turn, in two shuffles of the four, and restores
nothing: carrier 1 starts from adjacent_training's result and every other carrier from the host's
plant values. Each training is judged on its phase (546 LSB), lag (within 1) and K (3%), the three
closed carriers must come through it without limit or freeze, and after the eighth all four must
hold their feedback within 3% on constant references. On release 1.2's RTL (the new bench on a
scratch copy of 314a41b, ``signoff run --only design,bench``):

::

    BENCH FAIL: 2138363.0 ns switch of carrier 0 to channel 240: K 118/1024 against the plant's
      128.0 (3% allowed)
    BENCH FAIL: 2139683.0 ns retraining 2 of carrier 0 beside three closed carriers that keep their
      trained values: phase 1361 LSB from the plant's (546 allowed)
    BENCH FAIL: 2585263.0 ns switch of carrier 2 to channel 242: trained lag 0, the plant gives 16
    BENCH FAIL: 4366723.0 ns switch of carrier 3 to channel 243: K 1023/1024 against the plant's
    BENCH FAIL: 4368703.0 ns retraining 7 of carrier 3 beside three closed carriers that keep their
      trained values: carrier 2 CAR_STATUS 0x03, closed without limit or freeze expected

First mend: a filter on the captures (not kept)
-----------------------------------------------

A second-order high-pass filter on both capture streams inside each carrier (corners near 430 kHz,
continuous on clk_qtr) met the bounds in the model and in the bench (17 of 17 runs, with the new
test). It cost 1,695 cells a stream in synthesis, 3,390 a carrier (44,916 carrier cells against
41,067), and the floorplan rule sized the carrier at 948.00 x 1,515.78 um = 1,436,959 um2, over
the carrier's die-area goal of 1,360,000 um2:

::

    cells 601686 um2, SRAMs 159440 um2, core 938.40 x 1500.66 um, die 948.00 x 1515.78 um
    setup_wns -0.067 setup_tns -0.171 hold_wns -0.334 cells 46884 buffers 4037 cell_area 635189

The state alone (122 flops a stream) is larger than the carrier's room under the goal, about
7,000 um2 of cells, so the build was stopped in detailed routing and the filter moved to the one
search at the top.

Mend: the search filter
-----------------------

With CANCEL[2] of the searched carrier set at the search's start, every stream of SRAM reads passes
a first-order high-pass filter between the search's data register and its products
(cll_search_filter, pole ``1 - 2^-3``, corner near 860 kHz; datapath chapter, Search filter). The
neighbours' residuals, 12.5 to 87.5 kHz from the trainee's centre, keep 8.5e-4 to 0.010 of their
power, and a flat training spectrum to 1.35 MHz keeps 39%. A stream restarts at each lag period,
so the filter's start matters. ``python3 model/search_filter_study.py`` compares the starts on the
bit-exact model (eight trainings a run, 24 or 32 a case):

============================================ ============================ ============================
case                                         unfiltered (release 1.2)     built filter
============================================ ============================ ============================
in turn, channels 240 to 243                 to 32,688 LSB, K 110 to      to 193 LSB, K 126 to 129
                                             1,023, 11 lags off
in turn, channels 0 to 3                     to 25,478 LSB, K 93 to       to 351 LSB, K 126 to 133
                                             1,023                        (1 of 32 beyond 3%)
carrier 1, neighbours K one step off         to 1,536 LSB, K 117 to 142   to 144 LSB, K 126 to 129
carrier 1, neighbours K 4 steps and PHASE    to 32,440 LSB, K 69 to 269   to 230 LSB, K 125 to 129
546 LSB off
============================================ ============================ ============================

Started from zero, the filter turned each stream's first word into a step and read up to 1,631 LSB
and K 100 to 160 at channels 0 to 3. Started at the first word, the step of the trainee's own
signal is gone, but the neighbours' 12.8 MHz mixing images, which the high-pass keeps, enter the
feedback stream's start and not the reference's: up to 736 LSB and K 127 to 150 at channels 0 to 3.
The built search therefore also lets each stream settle for 32 reads, after which the start's
transient is down to 1.4%, and sums 416 terms.

At channels 0 to 3 (15.2 MHz, where the mixing image lies at 12.8 MHz) the filtered search scatters
K more than release 1.2's did beside exact neighbours: with the plant's values written back after
each training, as in release 1.2's test, eight trainings a seed over seeds 1 to 8 read K 126 to 133
(one beyond 3%) and phases to 470 LSB, against K 126 to 130 and phases to 317 LSB with release
1.2's search (seeds 1 to 4). These runs used a copy of the model's retraining loop with the
write-back added, which is not kept. A low-pass section in the filter, tried the same way, moved the
worst K from 133 to 132. This is listed as open.

Results
-------

============================================= ============================ ===========================
check                                         release 1.2's RTL            this RTL (62599fd, 48af6ca)
============================================= ============================ ===========================
test=adjacent, eight retrainings in turn      K 118 to 1,023, phases to    0 to 82 LSB, lag 16, K 127
keeping every trained value                   30,597 LSB, lags 0 and 14,   to 129, no limit; afterwards
                                              closed carriers limited      within 0.1%
the same, +trainings=200 (bench binaries of   not run                      worst 417 LSB, rms 64 LSB,
62599fd and of the top's sign-off, RTL of                                  lag 16, K 125 to 130, none
48af6ca, outside the sign-off; both alike)                                 beyond 546; within 0.2%
                                                                           afterwards
carrier 1 from 12,000 LSB away beside three   3 LSB                        10 LSB
closed carriers on channel signals
make model, eight retrainings in turn on      its self-test (the           -87 to +82 LSB, K 126 to
channels 240 to 243, seeds 1 and 2            unfiltered search) fails     129, loops within 0.2%
retrain_cycles (test=workload)                32,871                       32,873
============================================= ============================ ===========================

The filtered search matches the model word for word in ``make search-vectors`` (a case beside three
closed carriers and a saturating one). Not run: trainings with a PA model, and trainings at channels
other than 240 to 243 in the bench.
