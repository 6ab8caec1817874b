cll_top eco 2: the routed top with the cancellation, repaired on sign-off's parasitics
======================================================================================

The eco stage of the top (``make top-eco``) on the detailed route of 728a60c
(runs/cll_top_cts_5.rst), with the carrier views of the build of de528ba.
The stage runs on 8 threads; its timing sessions hold one mode and corner
each and read sign-off's extraction (runs/cll_top_eco_1.rst).

What the first extraction showed
--------------------------------

The route stage's own post-route estimate read -0.026 ns at one endpoint.
The eco stage's first timing, on the extracted route, read::

    round 0 func_slow setup_wns -3.025 setup_tns -69.940 setup_failing 97 slew 18 capacitance 60 fanout 8

The worst path runs inside u_search, from ``data_q[15]`` to
``g_lag[0].partial_im[25]`` (clk_half), through long wires driven by small
cells: the flop's Q drove 0.301 pF with a 1.891 ns edge (1.598 ns), a
sg13g2_nand2_1 drove 0.177 pF (1.845 ns), a sg13g2_buf_1 drove 0.162 pF.
u_search lies along 1.9 mm of the 336 um band (x from 1.8 to 3.7 mm), and
some of its two-pin nets span 1.1 mm.

The placement estimate that placement, the tree stage and global routing
repair on reads these wires light. On the nets of that path, the wire
capacitance was:

======================== ================== ========================
net                      placement estimate sign-off slow extraction
======================== ================== ========================
u_search/data_q[15]      0.152 pF           0.290 pF
u_search/_00226_         0.143 pF           0.237 pF
u_search/net14809        0.128 pF           0.231 pF
u_search/net14452        0.077 pF           0.159 pF
u_search/_15816_         0.081 pF           0.172 pF
======================== ================== ========================

Over a sample of 1,768 nets (one in 25 of the nets with 2 to 20 pins), the
slow extraction, which carries sign-off's 1.12 capacitance factor, gave
1.20 times the estimate on nets under 5 fF, 1.23 on 5 to 20 fF, 1.26 on 20
to 50 fF, 1.35 on 50 to 100 fF and 1.58 on nets over 100 fF. Coupling is
about as large as the capacitance to ground in this route (393 against 320
pF over the extraction). The long nets in the dense band are where the
estimate is furthest off, and they are the ones that the repairs before
routing left to small drivers.

Rounds
------

First run, the stage of 7fc9b93 (slow-stage buffers after sizing)::

    round 0 func_slow setup_wns -3.025 setup_failing 97
    round 1 func_slow setup_wns -1.602 setup_failing 27

Within each round the session read +0.052 ns after sizing: the resized
cells' nets were timed on the placement estimate, light as above, so the
step that puts an sg13g2_buf_8 after a slow stage found no failing path and
added nothing. The run was stopped in its second round.

Second run (e72f24d): slow-stage buffers ahead of sizing, on the extracted
parasitics, five rounds at most::

    round 0 func_slow setup_wns -3.025 setup_failing 97   47 stage buffers
    round 1 func_slow setup_wns -0.261 setup_failing 20    9 stage buffers
    round 2 func_slow setup_wns -0.072 setup_failing 19    1 stage buffer
    round 3 func_slow setup_wns -0.123 setup_failing 41

Round 3 lost what round 2 had gained, and the stall rule ended the stage on
it. The misses left were recovery checks from ``u_rstgen.release_q``
(clk_dsp) into u_search's registers (clk_half) through the reset's buffer
tree, whose last stages are sg13g2_buf_1 at fanout 8 (0.67 ns each), and one
path of the exports sum (-0.033 ns). The session read +0.012 ns after
sizing in round 2.

Third run (a926c52): nets that a round edits are estimated with 1.5 times
the platform's capacitance per micron (the ratio of the long nets above),
the top goes on to its last round while setup misses, and the stage keeps
the best round's database.

Its rounds (build/cll_top/reports/eco_rounds.txt, 7,176 s on 8 threads)::

    round 0 func_slow setup_wns -3.025 setup_failing 97 slew 18 capacitance 60 fanout 8
    round 0 edits: 135 electrical, 47 stage buffers, 532 nets routed again
    round 1 func_slow setup_wns -0.069 setup_failing 1 capacitance 3 fanout 1
    round 1 edits: 6 electrical, 2 stage buffers, 1 hold cell, 46 nets routed again
    round 2 func_slow setup_wns 0.000 setup_failing 0 fanout 1
    round 2 edits: 2 electrical, 5 nets routed again
    round 3 func_slow, func_fast, shift_slow, shift_fast: no setup, hold, slew,
            capacitance or fanout miss
    kept round 3

After sizing, the session now read -0.151 ns in round 0 and +0.056 ns in
round 1, against -0.069 ns and met at the next extraction, so the estimate
of the edited nets is no longer the optimistic side.

The routes of the working build and of the clean-checkout build of the same
inputs are equal byte for byte (5_route.odb), so the ECO's rounds are those
of the release build too.

The cause before routing is not fixed: placement, the tree stage and global
routing still repair on the platform's estimate, which reads the band's long
nets light by up to 1.6 times, and the ECO made up about 3 ns at the slow
corner with 49 stage buffers and 143 electrical edits. Giving the top's
placement and repair stages the same calibrated estimate would take a new
placement, tree and route of the top; it was not run.
