cll_top with the carriers' clock pins aligned across the carriers
=================================================================

The top's second build of release 1.1 (runs/cll_top_build_1_1b.rst) met
timing in every mode and corner but read 0.608 ns of skew within clk_qtr at
the slow corner, against 0.6 ns. The latest sink was inside u_carrier1 and
the earliest inside u_carrier2. Each carrier's clk_qtr registers spread over
0.33 ns after its pin, and after routing u_carrier1's clk_qtr pin arrived
0.27 ns after u_carrier2's, although the tree stage had put the four pins
within 0.075 ns of one another. The boundary stage then delayed u_carrier1's
other two pins to narrow its window, which took skew within clk_dsp and
clk_half to 0.547 and 0.576 ns.

Flat arrivals at the slow corner on that build, by group (sinks, earliest,
latest):

=========== ============================ ============================
clock       u_carrier1                   u_carrier2
=========== ============================ ============================
clk_dsp     1,285, 4.009 to 4.275 ns     1,285, 3.736 to 4.002 ns
clk_half    609, 4.000 to 4.316 ns       609, 3.740 to 4.056 ns
clk_qtr     1,813, 3.718 to 4.051 ns     1,813, 3.443 to 3.777 ns
=========== ============================ ============================

The top's own clk_qtr registers lay between 3.665 and 4.014 ns (the
channel-table SRAM latest). On the route, the two branches to carriers 0 and
1 each carry a tree pad below their shared node, one sg13g2_buf_8 of about
0.11 ns, and u_carrier1's leaf buffer took 0.227 ns against 0.140 ns at
u_carrier0.

Changes
-------

The boundary stage (flow/scripts/top/boundary.tcl and boundary_flat.tcl)
gained three rules in three steps, each run from the ECO's database of the
second build (every earlier stage and the carrier unchanged, by content
stamps; ``make top-final``, 12 threads):

* 9d72c9b: each DSP clock's pins are compared across the four carriers at
  the slow corner, and a pin more than 0.15 ns after the same clock's
  earliest carrier pin loses the nearest tree pad on its own branch. In its
  round 2 it took the tree pad off u_carrier1/clk_half, which the window
  rule had delayed in round 1, and so opened the window again to 0.137 ns.
  That run was stopped in round 2.
* 400ae76: a pin keeps its pad where the carrier's window would go over its
  0.12 ns target without it. This build kept round 2 after 27 minutes, and
  both its sign-off and flat timing passed (below), but clock-skew read
  skew within clk_qtr 0.602 ns and u_carrier0's clk_qtr to clk_half crossing
  skew 0.604 ns. In round 0 u_carrier0/clk_half took a window pad while
  u_carrier0/clk_qtr lost its tree pad, which left clk_half 0.056 ns after
  clk_qtr, and the channel-table SRAM, behind a sink pad of 0.24 ns from the
  tree stage, was now clk_qtr's latest sink (4.046 ns).
* 67fa43f: a carrier that loses a tree pad gets no window pad in the same
  round, and a top sink that is its DSP clock's latest, more than 0.57 ns
  after that clock's earliest sink, loses the nearest pad on its own branch.
  The flat sessions write each DSP clock's earliest and latest sink over
  both levels for it, and a skew over 0.6 ns ranks with the windows and
  crossings when the best round is chosen.

Final stage of 67fa43f
----------------------

39 minutes on 12 threads:

===== ============================================================ ==============
round edits                                                        result
===== ============================================================ ==============
0     u_carrier0/clk_qtr and u_carrier1/clk_qtr lose their tree     views -0.007 ns
      pads; three carrier reset stage flops lose a pad; an          (one endpoint),
      sg13g2_buf_4 after u_cancel_sum/_755_; six delay cells at     flat fast hold
      u_dac_sum/fourth                                              -0.030 ns
1     u_carrier1/clk_half delayed (window 0.272 ns); the sink pads  views met, flat
      of u_chan_table/u_sram (clk_qtr skew 0.602 ns) and            met
      u_search/work[35] (clk_half skew 0.592 ns) taken off;
      u_carrier_reset0 loses a pad
2     none                                                          views met, flat
                                                                    met; kept
===== ============================================================ ==============

Carrier clock pins at the slow corner (flat, ns; clk_dsp / clk_half /
clk_qtr):

=========== ======================= ======================= =======================
carrier     round 0                 kept in 400ae76         kept here
=========== ======================= ======================= =======================
u_carrier0  2.053 / 1.959 / 2.167   2.051 / 2.120 / 2.064   2.053 / 1.958 / 2.065
u_carrier1  2.068 / 1.886 / 2.260   2.067 / 2.130 / 2.157   2.060 / 2.048 / 2.156
u_carrier2  1.957 / 1.973 / 1.986   1.958 / 1.972 / 1.986   1.958 / 1.972 / 1.986
u_carrier3  1.950 / 1.983 / 1.995   1.950 / 1.982 / 1.994   1.950 / 1.982 / 1.994
=========== ======================= ======================= =======================

The windows are 0.107, 0.108, 0.028 and 0.044 ns slow and 0.023 to 0.118 ns
fast, with clk_half ahead of clk_qtr on every carrier. In the stage's last
round the skew over each clock's sinks read 0.512 ns (clk_dsp), 0.520 ns
(clk_half) and 0.514 ns (clk_qtr), from u_carrier2's earliest clk_qtr
register (3.443 ns) to u_regs/fcw_tx[109] (3.957 ns). Across the carriers
clk_qtr still spreads 0.170 ns, since u_carrier1's branch has no pad left;
the stage ranks that after the limits. Flat timing in the stage's own
sessions: +0.064 ns slow setup, +0.050 ns fast hold.

Sign-off and own checks
-----------------------

On the build of 400ae76, ``signoff run signoff/cll_top.toml --record -j 12``
(57 minutes, beside the carrier's sign-off and a CI trial) read SIGNOFF PASS
cll_top, 30 passed: func setup +0.037 ns slow, +0.742 typ, +1.042 fast; hold
+0.183, +0.086, +0.046 ns; shift setup +3.906 ns slow; 231.9 mW; IR 0.19%;
lines 100%, branches 99.79%; mutants 29 of 30 and 19 of 20 (survivors 24 and
108; 22 is caught). Its own checks: flat timing PASS in all four sessions
(+0.064 ns slow setup, +0.046 ns fast hold), but ``make clock-skew`` failed
at the slow corner:

::

    clk_qtr     8712      4.046      0.602      0.545  u_chan_table/u_sram/A_CLK
    clk_qtr   clk_half   11083    0.604       0.602        0.506 over     u_carrier0/u_ref_interp/interpolated_q[14]$_DFF_PN0_ -> u_carrier0/u_sram_ref/u_sram
    FAIL slow_1p08V_125C clk_qtr skew 0.602 ns, limit 0.6 ns

That led to 67fa43f. On the build of 67fa43f:

``signoff run signoff/cll_top.toml --record -j 14`` at 67fa43f (55 minutes):

::

    PASS  slack        36 of 36 items passed, 284 s
    PASS  mutants      2 of 2 items passed, 1472 s
    PASS  drc          3 of 3 items passed, 3282 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS cll_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=============== ============== ==============
mode, corner    setup          hold
=============== ============== ==============
func slow       +0.036 ns      +0.259 ns
func typ        +0.742 ns      +0.131 ns
func fast       +1.042 ns      +0.050 ns
shift slow      +3.909 ns      +0.259 ns
shift typ       +4.497 ns      +0.131 ns
shift fast      +4.817 ns      +0.050 ns
=============== ============== ==============

TNS 0 everywhere. Power 231.9 mW, IR drop 0.19%, lines 100%, branches
99.79%, mutants 29 of 30 and 19 of 20 (survivors 24 and 108). --record wrote
the top's rows of runs/signoff.csv.

``make flat-timing``: PASS in every session, TNS 0.

=============== ============== ==============
session         setup          hold
=============== ============== ==============
func slow       +0.064 ns      +0.235 ns
func fast       +0.956 ns      +0.050 ns
shift slow      +2.095 ns      +0.235 ns
shift fast      +4.798 ns      +0.050 ns
=============== ============== ==============

``make clock-skew``: PASS at both corners.

::

    clock      sinks  insertion  skew_late skew_early  latest sink
    clk_dsp     5249      4.240      0.512      0.463  u_dac_sum/fourth[10]$_DFF_PN0_/CLK
    clk_half    4099      4.246      0.520      0.471  u_search/g_lag[0].product_re[24]$_DFF_PN0_/CLK
    clk_qtr     8712      3.957      0.514      0.465  u_regs/fcw_tx[109]$_DFFE_PN0P_/CLK
    PASS clock skew and insertion slow_1p08V_125C
    PASS clock skew and insertion fast_1p32V_m40C

Crossing skew is at most 0.538 ns slow (clk_dsp to clk_qtr, u_rstgen into
u_modem_if) and 0.226 ns fast; skew within each clock is 0.331, 0.291 and
0.278 ns fast. ``make scan-sim`` flushes every chain through the routed
netlists (top 4,827 / 4,827 / 4,827 / 4,794 flops through the carriers,
carrier 928 / 928 / 928 / 921); ``make utilization`` passes (top band 68.5%
final, carrier 59.9%); ``make ir-straps`` reads 0.283% in all (limit 3.0%).
``make four-state`` passed on the RTL, and ``make sdc-crossings`` in the CI
trial of a442b09 (12 passed, 0 failed, 1,995 s).

Open
----

* clk_qtr's pins spread 0.170 ns across the carriers, since u_carrier1's
  branch has no pad left; the skew within clk_qtr is met, and the spread is
  no limit of its own.
* The stage's rules were tuned on this one layout. The release run at
  01cfc46 rebuilt every stage from an empty build and gave the same routed
  netlist, byte for byte, with the same kept round (runs/release_1_1.rst); a
  different layout has not been tried.


Bench and the carrier's sign-off
--------------------------------

Three bench changes came with this build, each before the carrier's sign-off
was run again (its record of 685bac6 predated the summers' RTL and the
bench's own summers, which the carrier's bench compiles):

* a8d8b2b: test=fullscale runs the whole residual saturation case a second
  time with K 1023 on its two exporting carriers, compared bit for bit with
  new model words (tests/cases/model_saturate_sum_dac.hex, from
  model/gen_cases.py, which fails unless the exports sum passes both rails
  with either carry out of its low bits). A counter in a scratch copy of the
  bench, not kept, found that the design's exports sum never left the 16-bit
  range in the old test=fullscale; the new case leaves it 218 times, 22 of
  them below -32768 with the low carry set. Top mutant 22 (cll_cancel_sum's
  below_one stuck at 0), applied by hand to the design's instance only,
  fails it: 2,135 of 3,200 DAC words differ, the first at word 1,058.
* de45998: the carrier's sign-off at a8d8b2b failed gatesim on
  final/test=resets alone. The bench's own two carriers, released at
  different clk_dsp edges, differed in 1, 1 and 2 cycles just after the
  release while tx_data, cancel_out, car_status, cap_done and srch_data
  agreed. The difference was on scan_out, which is tied low in the RTL but
  in the routed netlist shows the last flop of each chain (u_upconv's
  middle and middle_plus_one bits) while scan_en is low. scan_out is left
  out of that comparison now.
* a442b09: the next carrier sign-off failed power on its period item
  ("no clock of the mode func runs in the workload test=workload"). The
  sign-off tests every copy of cll_carrier in the bench, and the bench's own
  two carriers were clocked only in test=resets. They are now clocked at
  the bench period in every run and held in reset outside their trials.
  The bench's runs took 90 s in all after this, against 64 to 67 s before.

``signoff run signoff/cll_carrier.toml --record -j 14`` at a442b09 (the
carrier's layout and views of runs/cll_carrier_signoff_1_1.rst, unchanged):

::

    PASS  gatesim      24 of 24 items passed, 1507 s
    PASS  drc          3 of 3 items passed, 1579 s
    PASS  power        5 of 5 items passed, 1680 s
    PASS  mutants      2 of 2 items passed, 1780 s
    SIGNOFF PASS cll_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack +0.053 ns slow (recovery included), +0.920 typ, +1.159 fast;
hold +0.234, +0.123, +0.003 ns; shift setup +2.095 ns slow, hold +0.045 ns
fast; power 45.71 mW; IR drop 0.088%; lines and branches 100%; mutants 28
of 30 and 19 of 20 (survivors 6, 9 and 95).
