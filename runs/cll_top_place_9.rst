cll_top place 9: carrier views under sign-off's conditions, a calibrated estimate and an edge limit
===================================================================================================

Every build was lost when the machine was replaced, so both levels were built again from a clean
checkout (build folder empty). Before the top was built again, its inputs were changed at the
causes that the previous layout had shown at the carrier boundary and in the ECO. This record gives
the changes, the trial runs that judged them at placement and at the tree stage, and the release
build's figures up to the stage that it had reached when this record was written. Flow stages on 4
threads; the top's route, ECO and final stage on 12 (TOP_ROUTE_CORES).

Changes
-------

Carrier views (6c5d584, flow/scripts/abstract.tcl). The previous top's flat timing read the
carrier's inputs 0.26 to 0.47 ns worse than its Liberty views (runs/cll_top_boundary_1.rst). The
views are now written

- from the final database extracted as sign-off extracts it, the corner's capacitance factor
  included (1.12 slow, 1 typical, 0.88 fast);
- with data inputs at a 0.45 ns edge (slow and typical; 0.05 ns at the fast corner, where hold
  binds), and every data input pin of every view carries max_transition 0.45 ns, so that the top's
  repairs keep the edge within what the view assumed; clock pins at 0.20, 0.15 and 0.10 ns;
- with each input's setup, hold, recovery and removal values raised by the difference between
  its worst slack to each clock with and without the SDC's derates, which write_timing_model sets
  aside while it times the inputs.

On the carrier's final database of this build the derate corrections reach 0.332 ns at the slow
corner, 0.207 ns typical and 0.132 ns fast (the abstract stage's logs; 502 check values, 127 data
inputs). The corrections alone cover most of the gap that flat timing showed.

Calibrated estimate (c4e7af7, flow/scripts/top/estimate.tcl). The top's placement, tree and route
stages estimate signal wires with 1.4 times the platform's capacitance per micron. The previous
route's slow extraction gave 1.20 to 1.58 times the estimate (runs/cll_top_eco_2.rst), and the ECO
had to make up 3 ns.

Edge limit (9b7017b). Those stages also hold the top to a 1.0 ns edge (the functional SDC reads the
figure from estimate.tcl; sign-off and the ECO keep the kit's 2.507 ns), so that no long wire is
left to a small driver.

Tree detour (45980a2, flow/scripts/top/balance.tcl). See the tree stage below.

Trial runs
----------

Trials ran the stages by hand (``flow/run_stage.sh cll_top STAGE``) in a scratch checkout, on
views written by the new abstract script from the release build's carrier databases.

================================================ =========== ============ ==================
trial                                            setup WNS   setup TNS    cell area
================================================ =========== ============ ==================
A: placed-carrier views, estimate 1.4            -0.294 ns   -0.995 ns    661,055 um2
B: as A, with the 1.0 ns edge limit              -0.138 ns   -0.286 ns    689,142 um2
C: as B, on views of the carrier's tree stage    -0.087 ns   -0.441 ns    691,212 um2
================================================ =========== ============ ==================

(each the placement stage's last report, slow corner, placement estimate).

In trial A the worst path ran from u_cancel_sum/low_carry to u_carrier3/cancel_in[13]: an
sg13g2_o21ai_1 (u_cancel_sum/_674_, the kit's only drive of that function) pulled 0.104 pF with a
1.573 ns edge and took 1.234 ns. At A's placement 377 of 45,301 outputs were over 1.0 ns and 48
over 1.5 ns. With the edge limit (B) that path read -0.024 ns; the worst moved into u_search
(clk_half); the cell area grew by 4%.

Tree stage. Trial C's tree stage failed its checks on insertion: 5.232 ns (clk_dsp), 5.047 ns
(clk_half) and 5.024 ns (clk_qtr) at the slow corner against 4.6 ns. A trace from the clk_half gate
to u_carrier0/clk_half showed the cause: from the buffer beside the gate the clock ran through a
load_slew buffer and three wire repeaters 870 um east, to x = 2,794 um, and back to the carrier
branch's root beside the gate (0.67 ns at the gate's driver, 1.67 ns at the root). The stage took
the tree builder's wire repeaters off the gate's net but not its slew buffer, behind which the
repeaters stayed. The carrier pins then stood at 3.0 ns, and the top's registers, set later by the
carrier's own tree, at 5.1 ns. With the slew buffers taken off as well, the same trial's tree met
every check: insertion 4.401 ns slow, each carrier's pins within 0.097 ns.

Release build
-------------

``make top-final`` in a clean checkout of 45980a2 (the carrier's stages and views from the same
checkout):

======================================= =========== ============ =========== ==================
stage                                   setup WNS   setup TNS    hold WNS    cell area
======================================= =========== ============ =========== ==================
placed and repaired                     -0.106 ns   -0.230 ns    -0.440 ns   689,924 um2
tree built, before repair               -0.494 ns   -21.883 ns   -0.585 ns   748,952 um2
tree stage after repair                 -0.174 ns   -0.519 ns    0.000 ns    751,450 um2
global route before repair              -1.644 ns   -41.380 ns   -0.339 ns   756,588 um2
global route after repair               -0.923 ns   -5.403 ns    0.000 ns    759,408 um2
detailed route (route stage's estimate) -0.202 ns   -0.615 ns    0.000 ns    1,116,575 um2 (fill)
ECO round 0, sign-off's extraction      -0.192 ns   -0.645 ns    -0.012 ns
======================================= =========== ============ =========== ==================

(slow corner; the ECO's round 0 is func mode, its hold figure the fast corner's). Detailed routing
took 3,125 s on 12 threads with 0 violations and 0 antenna violations. On the same route the
ECO's first extraction read -0.192 ns where the route stage's estimate read -0.202 ns: 10 ps apart,
where the previous build's were 3.0 ns apart (-3.025 against -0.026 ns, runs/cll_top_eco_2.rst).
The ECO's round 0 found 9 failing setup endpoints, 1 to 2 hold misses in each scene, 20 slew and
2 fanout misses, against 97 setup endpoints and 60 capacitance misses in the previous build.

Tree checks (slow corner): insertion 4.286 ns (clk_dsp), 4.032 ns (clk_half), 4.050 ns (clk_qtr);
each carrier's three pins within 0.095 ns (u_carrier1; 0.038 to 0.073 ns on the others); every
check passes in both modes at three corners. The previous build's tree stage gave 4.133 ns at
the same corner, with u_carrier1's pins 0.101 ns apart.

The tree stage's worst path after repair runs from u_carrier0/cancel_out[1] into
u_cancel_sum/low_bits[8] (-0.174 ns, clk_dsp); the route stage repairs again after global routing.

The ECO ran its six rounds (func slow setup -0.192, -0.136, -0.062, -0.072, -0.067 and -0.066 ns;
hold met from round 1 in every scene) and kept round 2: -0.062 ns at u_carrier3/cancel_in[14] from
u_cancel_sum/low_carry, with slew misses only on the test_mode net (the carriers' test_mode pins at
2.04 to 2.76 ns against the views' 0.45 ns, the carrier reset cells and two edge diodes at up to
2.76 ns against 2.507 ns) and u_carrier2/cancel_in[13] at the limit. test_mode is driven by its
input port across the die: the placement's port buffering leaves an input under case analysis
alone, and the ECO's electrical repair starts from a driver pin, so it never reached the net and
went on to its last round. The boundary stage of 5c9c77c buffers such a net by stretches of at
most 400 um and a carrier pin over its edge beside the pin; on the ECO's round 1 database it gave
test_mode's 37 loads 8 sg13g2_buf_8 behind one sg13g2_buf_16 (at most 8 loads each).
