cll_top boundary 1: the carrier boundary repaired on flat timing
================================================================

The top's final stage now starts with a boundary repair (flow/scripts/top/boundary.tcl), run in a
session of its own on the ECO's database. This record gives the cause, the stage and the trial
runs on the working build, and the release build's run on the flow of 5c9c77c (last section).
An earlier release build's run of the stage (0d7fa48) had routed its first round when the machine
was replaced and every build was lost.

Cause
-----

The top's ECO and its sign-off time the carriers by their Liberty views. On the layout of 728a60c
with the ECO of a926c52, flat timing of both levels (``make flat-timing``) missed in func mode at
the slow corner where the views read the same paths met:

======================================= =============== ================ ===========
carrier pin                             flat slack      view slack       gap
======================================= =============== ================ ===========
u_carrier1/rst_n (recovery, clk_half)   -0.185 ns       +0.189 ns        0.374 ns
u_carrier0/cancel_in[14] (clk_dsp)      -0.219 ns       +0.249 ns        0.468 ns
u_carrier3/cancel_in[13] (clk_dsp)      -0.149 ns       +0.190 ns        0.339 ns
======================================= =============== ================ ===========

(view slack from the ECO's last round, round 3, func_slow; flat slack from the boundary stage's
first flat session on the same database). The views' setup and recovery constraints are scalars
written by write_timing_model from the carrier's final layout with the flow's nominal extraction
and ideal input edges (the carrier's SDC has no driving cell, so that the views do not count the
driver in every arc). Flat timing reads the carrier with sign-off's extraction, whose slow copy
carries the 1.12 capacitance factor, and with the edge that the top's wire delivers. On
u_carrier3/cancel_in[13] the carrier's input buffer (sg13g2_buf_2, driving 0.096 pF inside the
carrier) took 0.607 ns behind a 0.260 ns edge. On u_carrier1/rst_n the reset stage flop
u_carrier_reset1/stage (sg13g2_sdfrbpq_1) drove 0.248 pF with a 1.56 ns edge, and the exports sum
reached u_carrier0/cancel_in[14] through an sg13g2_buf_2 that drove 0.262 pF with a 0.835 ns edge.

The same flat sessions put u_carrier1's clock pins 0.173 ns apart at the slow corner (clk_half
1.982, clk_dsp 2.094, clk_qtr 2.155 ns) against the 0.15 ns window.

Not changed in this build: the views themselves. Writing them with sign-off's extraction factor
and a representative input edge changes every input of the top's flow from synthesis on, which
this build did not rerun.

The stage
---------

Each round writes the database, extracts it as sign-off does and times it on the views in each
mode and corner (corner_sessions.tcl, as the ECO), writes its netlist and times it flat at the slow
and fast corners with the carrier's final layout, extracted the same way (boundary_flat.tcl, which
opens the design with scripts/open_flat.tcl, the flat timing check's loader, and so applies the
carrier's two-cycle paths). It then edits:

- sizing by trial: every cell of the top on a boundary path within 0.1 ns at the slow corner is
  tried at each drive of its function, and the size that gives the best total slack over the
  carrier pins that those paths enter is kept if it gains 2 ps and leaves the design's worst slack
  at or above 0.02 ns (or where it was), as the session times them on the round's extraction;
- slow stages: a launching register whose output edge is over 0.4 ns, or a gate over 0.5 ns with
  an edge over 0.4 ns, gets an sg13g2_buf_8 at its output;
- a round whose views miss setup at the slow corner sizes as the ECO does (repair_timing, sizing
  only, 0.02 ns margin);
- a carrier whose clock pins spread over 0.12 ns at the slow corner gets one sg13g2_buf_8 in front
  of its earliest pin's leaf buffer.

New and resized cells are legalized with the others locked, their nets are routed again, and the
next round times the result. The round that is clean on the views with the fewest pin windows
over 0.15 ns and the best flat worst slack is kept as 5_boundary.odb, which the final stage reads.

Trial runs on the working build
-------------------------------

Each trial ran the stage's script by hand on 6 threads (``FLOW_LEVEL=cll_top openroad -threads 6
-exit flow/scripts/top/boundary.tcl`` from a copy of the scripts), on the ECO's database of the
working build or on a round of an earlier trial. Figures are the rounds' own lines from
build/cll_top/reports/boundary_rounds.txt.

Trial 1 (first draft: buffers sized by rule, not by trial; window stage of estimated delay),
from the ECO's database:

======= ================================= ============== ========================================
round   flat func slow worst slack        views          u_carrier1 pins, slow / fast window
======= ================================= ============== ========================================
0       -0.219 ns (530 paths within 0.1)  clean          0.173 / 0.089 ns
1       -0.049 ns (125 paths)             clean          0.108 / 0.072 ns
2       -0.169 ns (21 paths)              clean          0.062 / 0.020 ns
======= ================================= ============== ========================================

Round 0 gave u_carrier_reset1/_7_ (sg13g2_nand2_2, 0.565 ns edge into rst_n) an sg13g2_buf_8 and
resized 15 buffers on the exports sum's paths (sg13g2_buf_2 to _8, sg13g2_buf_8 to _16) and two
gates; rst_n then read +0.003 ns. The clock pin stage in front of u_carrier1's clk_half leaf buffer
added 0.217 ns at the slow corner and 0.120 ns at the fast one, not the 0.09 ns assumed, and the
round after it buffered clk_dsp in turn. Round 1's rule resized u_cancel_sum/_659_ from
sg13g2_inv_4 to sg13g2_inv_8, and the sg13g2_o21ai_1 in front of it went from 0.348 to 0.541 ns:
the path lost 0.12 ns. Sizing was made a trial on the session's timing, and the window stage one
buffer above 0.12 ns.

Trial 3 (trial sizing; a slow edge alone also buffered a gate), from the ECO's database:

======= ================================= ============================ ==========================
round   flat func slow worst slack        views                        u_carrier1 window
======= ================================= ============================ ==========================
0       -0.219 ns (530 paths)             clean                        0.173 / 0.089 ns
1       -0.095 ns (8 paths)               func slow -0.014 ns, 1 path  0.067 / 0.040 ns
======= ================================= ============================ ==========================

Round 0 sized 28 cells by trial (total slack over 19 carrier pins on the views from 5.894 to
15.468 ns), buffered u_carrier_reset1/stage (1.561 ns edge) and _7_, and put one sg13g2_buf_8 in
front of u_carrier1's clk_half leaf buffer. rst_n left the list. The views' miss was a recovery
path from u_rstgen.release_q into u_search/energy_ref[6] that no edit touched: the rerouting moved
it. A round whose views miss setup now also sizes as the ECO does.

Trial 4 (with that sizing), from trial 3's round 1:

======= ============================= ===================== ===========================================
round   flat func slow worst slack    views                 edits of the round
======= ============================= ===================== ===========================================
0       -0.095 ns (8 paths)           func slow -0.014 ns   4 cells sized by trial, 1 by repair_timing
1       -0.055 ns (6 paths)           clean                 an sg13g2_buf_8 behind u_cancel_sum/_684_
                                                            (sg13g2_o21ai_1, 0.397 ns, 0.448 ns edge)
2       -0.216 ns (8 paths)           clean
======= ============================= ===================== ===========================================

The buffer behind an o21ai_1 that drives only the next buffer added its own delay. Gates are now
buffered only when they take over 0.5 ns and leave an edge over 0.4 ns; registers still are when
their edge is over 0.4 ns.

Trial 5, from trial 4's round 1 (-0.055 ns, views clean), with that rule: the trial sizing found
two sizes (+0.011 ns over 6 pins) and no slow stage; it was stopped in its routing, when the
release build reached the same stage.

What stays on the boundary after these trials is u_carrier3's cancel_in[10], [14] and [1], from
u_cancel_sum/low_carry through two sg13g2_o21ai_1 (0.35 and 0.34 to 0.40 ns; the kit has no larger
drive of that function) and three buffers that drive 0.23 to 0.33 pF each on the way to u_carrier3
(figures of trial 3's first flat session).

Release build on the flow of 5c9c77c
------------------------------------

``make top-final`` in the clean checkout (the carrier views and the top's stages of
runs/cll_top_place_9.rst), on the ECO's kept round (views: func slow -0.062 ns at one endpoint,
slew misses on the test_mode net). build/cll_top/reports/boundary_rounds.txt:

======= ============================ ============================ ================= ==================
round   views, func slow             flat, slow / fast            widest pin window edge misses
======= ============================ ============================ ================= ==================
0       setup -0.062 ns (1), slew 11 setup +0.071 / +1.021 ns,    0.148 ns slow     test_mode net,
                                     hold +0.184 / +0.035 ns      (u_carrier0)      u_carrier2/cancel_in[13]
1       setup -0.039 ns (2), slew 0  setup +0.071 / +1.061 ns,    0.093 ns slow     none
                                     hold +0.184 / +0.051 ns      (u_carrier1)
======= ============================ ============================ ================= ==================

Flat timing (func mode, both levels' netlists and extractions) met in round 0: no boundary path
came within 0.1 ns, so the trial sizing had nothing to do. On this build the views read the
boundary worse than flat timing, not better: u_carrier3/cancel_in[14] at -0.062 ns on the views
with no flat boundary path under +0.1 ns. Round 0 sized two cells as the ECO does (views' setup
missed), gave test_mode's 37 loads 8 sg13g2_buf_8 behind one sg13g2_buf_16, put an sg13g2_buf_8
beside u_carrier2/cancel_in[13], and delayed the earliest clock pin of u_carrier0 (clk_half, window
0.148 ns), u_carrier2 and u_carrier3 (clk_dsp, 0.129 and 0.145 ns) by one sg13g2_buf_8 each. Round
1 had no electrical miss in any scene and every carrier's pins within 0.093 ns at the slow corner
and 0.074 ns at the fast one. The stage ended there on flat timing, with the views still at
-0.039 ns at two endpoints, and kept round 1. The final stage's own timing of 6_final.odb (one
session a scene, sign-off's extraction) read func slow setup -0.039 ns (TNS -0.064 ns, 2
endpoints) and every other scene and check met. The stage now goes on while the views miss setup
(the change after 5c9c77c); it has not been run since.
