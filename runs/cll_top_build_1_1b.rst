cll_top with the faster summers
===============================

The second top build of release 1.1, on the same carrier as
runs/cll_top_build_1_1.rst (the carrier of runs/cll_carrier_cancel_3.rst, its
final database and three timing views, unchanged). What changed since that
build, each for a miss of its sign-off (SIGNOFF FAIL cll_top, func slow setup
-0.352 ns; skew over 0.6 ns):

* RTL (5af6819, 0113bdb; Design review, Late changes): cll_dac_sum takes two
  carry-save rows, a half-adder row for the rounding constant and a carry
  select in five-bit blocks, with the first row (carriers 0 to 2) in front of
  the sample registers (48 registers for 64); cll_cancel_sum's four adds are
  carry selects of two blocks and its saturation is decided for both high
  words before the carry's choice. ``scripts/unit_equivalence.sh`` proves
  both units equal to those of e208da9 on every cycle from reset (Yosys
  induction, lengths 3 and 1; a copy of each with one wrong carry select
  fails it).
* Tree balance (17bdfbc): the top's register branches aim 0.05 ns earlier
  for clk_dsp and clk_half and 0.08 ns later for clk_qtr than the carrier's
  mean tree delays (flow/scripts/top/balance.tcl, branch targets).
* Boundary stage (861a4fe): the view setup repair may buffer, and a top
  register that keeps under 0.02 ns of hold in the fast flat session gets an
  sg13g2_dlygate4sd1_1 in front of its data pin.

Every top stage from synthesis on ran again; the carrier's stages were taken
from the build as they were (content stamps).

A first attempt and why it stopped
----------------------------------

The RTL of 5af6819 (both carry-save rows behind the DAC summer's sample
registers) with the balance of 17bdfbc: placement -0.010 ns after repair,
tree stage met after repair, global route -0.525 ns after repair
(u_dac_sum/sample[52] into dac_data[8]; the exports sum within -0.07 ns).
The tx_data paths into the sample registers kept about 1 ns in the sign-off
of e208da9, so the first row went in front of those registers (0113bdb) and
the route of this attempt was stopped in its first detailed-routing pass.

Stages of this build
--------------------

================================== ================================================
stage                              result (slow corner)
================================== ================================================
synthesis                          40,150 cells (u_dac_sum 419, u_cancel_sum 439)
floorplan                          cells 570,865 um2, SRAM 79,720 um2, band
                                   332.64 um, die 3,737.28 x 1,814.40 um
                                   (2.06:1), as before
placement                          -0.093 ns after repair (u_carrier3 cancel_out
                                   into u_cancel_sum/high_one[5]); 519 s on 4 threads
tree                               met after repair (-0.632 ns before);
                                   insertion 4.298 ns clk_dsp, 4.351 ns
                                   clk_half, 4.197 ns clk_qtr; carrier pin
                                   windows 0.045 to 0.055 ns; 861 s
global route                       -0.362 ns after repair (u_carrier0 cancel_out
                                   into u_cancel_sum/high_one[5]), no overflow
                                   (release 1.1's first build: -1.004 ns)
detailed route                     -0.337 ns on the route stage's estimate;
                                   0 antenna violations; 3,611 s on 12 threads
ECO on sign-off's extraction       round 0 -0.282 ns (5 slew misses), round 1
                                   -0.007 ns at one endpoint
                                   (u_cancel_sum/low_bits[7]) kept; 1,505 s on
                                   12 threads
final stage (boundary repair)      round 0 views -0.007 ns (one endpoint), flat
                                   -0.030 ns hold at the fast corner, four
                                   carrier pin windows over 0.15 ns; round 1
                                   views met in every mode and corner, flat
                                   met; rounds 2 to 4 narrowed u_carrier1's
                                   window; round 4 kept: views met, flat
                                   +0.064 ns slow setup, +0.046 ns fast hold,
                                   every window within 0.12 ns, crossings
                                   within 0.6 ns
================================== ================================================

The boundary stage of 0113bdb's scripts (rounds 0 to 2, stopped) read the
views at -0.005 ns in every round at u_cancel_sum/low_bits[7], where an
sg13g2_xor2_1, which has no larger drive, took 0.385 ns into 0.022 pF with a
0.314 ns edge, and repair_timing without buffering resized nothing; flat
timing read +0.064 ns slow and -0.029 ns of hold at the fast corner, from
carrier 3's tx_data into u_dac_sum/fourth[11]. Both led to 861a4fe.

Sign-off and own checks
-----------------------

``signoff run signoff/cll_top.toml --record -j 12`` on this build:

::

    PASS  slack        36 of 36 items passed, 220 s
    PASS  drc          3 of 3 items passed, 3183 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail cll_carrier: build/signoff/cll_carrier/report.json says PASS, but changed since: rtl/cll_dac_sum.sv, rtl/cll_cancel_sum.sv
    SIGNOFF FAIL cll_top (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record

Every other item passes, DRC, LVS, routing, antenna, gate-level runs,
electrical, crossings, equivalence and coverage included. levels fails
because the carrier's sign-off record (685bac6) predates this session's
changes to the two top summers, whose files the carrier's bench compiles; the
carrier's layout and views did not change, and its sign-off was not run
again in this session. Slack per mode and corner (top on the carrier's
views; TNS 0 everywhere):

=============== ============== ==============
mode, corner    setup          hold
=============== ============== ==============
func slow       +0.028 ns      +0.216 ns
func typ        +0.742 ns      +0.115 ns
func fast       +1.042 ns      +0.050 ns
shift slow      +3.908 ns      +0.216 ns
shift typ       +4.497 ns      +0.115 ns
shift fast      +4.817 ns      +0.050 ns
=============== ============== ==============

Power 232.7 mW (the SRAM and the carriers 183.5 mW), IR drop 0.19%, 40,150
cells in synthesis; coverage lines 100%, branches 99.79%; mutants 28 of 30
and 19 of 20 (survivors 22, 24, 108). --record wrote the top's rows of
runs/signoff.csv.

Own checks on this build:

* ``make flat-timing``: PASS in every mode and corner, TNS 0. func slow
  setup +0.064 ns (clk_dsp), hold +0.216 ns; func fast setup +0.975 ns, hold
  +0.050 ns (clk_half); shift slow setup +2.095 ns, hold +0.216 ns; shift
  fast hold +0.050 ns.
* ``make clock-skew``: slow FAIL, fast PASS. Slow: insertion 4.275 ns
  (clk_dsp), 4.316 ns (clk_half), 4.051 ns (clk_qtr); skew within clk_dsp
  0.547 ns, clk_half 0.576 ns, clk_qtr 0.608 ns (over 0.6 by 0.008 ns, latest
  sink u_carrier1/u_ref_interp/interpolated_q[6]); crossing skew within
  0.538 ns for all six ordered pairs (release 1.1's first build: 0.640 and
  0.618 ns over); carrier pin windows 0.028 to 0.110 ns. u_carrier1's pins
  arrive at 2.231 to 2.260 ns, u_carrier2's and u_carrier3's at 1.951 to
  1.994 ns: u_carrier1's clk_qtr pin was already 0.27 ns late when the
  boundary stage began (2.258 ns), and the stage closed its window by
  delaying the other two pins. Fast: insertion 1.931 ns, skew 0.331 ns at
  most.
* ``make utilization``: PASS, top band 53.2% at the floorplan and 68.6%
  final (target 52%), carrier 59.9% final.
* ``make scan-sim``: PASS, top chains of 4,827 / 4,827 / 4,827 / 4,794 flops
  through the carriers (carrier 928 / 928 / 928 / 921), 4,915 shift cycles.
* ``make ir-straps``: PASS, 0.283% in all (carrier 0.088%, top 0.191%, along
  the carriers' TopMetal1 pins 0.0035%) against 3.0%.

Bench and mutants: the top bench passes (17 of 17 items, loop latency 33 on
both clk_half phases, retrain 32,871 clk_half cycles). Top mutant 22
(below_one stuck at 0 in cll_cancel_sum) survived the draw of 0113bdb; the
bench's own copies of both summers (tb/cll_tb_sums.sv, test=fullscale) catch
it when it is applied to the module by hand (453 cycles differ), but the
sign-off mutates the design's instance, whose words come from the carriers
and never reach the low saturation with the low carry set, so 22 survives
the sign-off's run too (28 of 30 and 19 of 20; survivors 22, 24, 108).

