cll_top signoff 6: the release build's final stage on the flow of 3f6ea76
=========================================================================

The top's database is that of runs/cll_top_boundary_2.rst: the clean checkout on the new machine,
carrier and top stages to the ECO on the flow inputs of 45980a2, the top's final stage (boundary
repair, fill, GDS) on those of 3f6ea76. ``make signoff-top SIGNOFF_FLAGS="--record -j 12"`` ran in
that checkout (22:30 to 23:03 UTC) after the carrier's clean-checkout sign-off of the same build
(SIGNOFF OPEN cll_carrier, 27 passed, open only on goals), then the own checks on its outputs.

Sign-off
--------

Each check's line as the run printed it (build/signoff/cll_top/)::

    PASS  design  size  placement  grid  antenna  structure  crossings  equiv  bench  macros
    PASS  parasitics  electrical  slack  corners  coverage  constrained  clocks  sdc  exceptions
    PASS  routing  power  gatesim  rtl  ir  lvs  mutants  drc
    OPEN  levels       0 of 1 items passed
          fail cll_carrier: build/signoff/cll_carrier/report.json says OPEN [open: listed at the
          block's level]
    OPEN  goals        2 of 3 items passed
          fail die_area_um2: 6.6866e+06 (at most 5.019e+06) [open: ...]
    SIGNOFF OPEN cll_top (not signed off): 27 passed; open: levels, goals; not applicable: lock,
    frozen, rebuilt, faults, record

Both open items are the outline goals that the locked limits took from the design before the
neighbour cancellation (signoff/pending): the top's own, and the carrier's through levels.
--record wrote the run's figures to runs/signoff.csv: setup +0.078943 ns, hold +0.05131 ns, power
230.173 mW, cell area 760,562 um2, wire 3.718 m, 22,400 timed endpoints.

Slack by mode and corner (slack check; the carriers timed by their Liberty views; TNS 0 in every
group):

=========== ============ ============ ============
func        slow         typical      fast
=========== ============ ============ ============
setup       +0.079 ns    +2.015 ns    +2.572 ns
hold        +0.184 ns    +0.105 ns    +0.051 ns
recovery    +0.308 ns    +2.240 ns    +3.329 ns
removal     +0.624 ns    +0.350 ns    +0.210 ns
=========== ============ ============ ============

=========== ============ ============ ============
shift       slow         typical      fast
=========== ============ ============ ============
setup       +4.465 ns    +5.948 ns    +6.524 ns
hold        +0.184 ns    +0.105 ns    +0.051 ns
=========== ============ ============ ============

The worst func slow setup path is u_cancel_sum/low_carry into u_carrier3/cancel_in[14]; the
-0.039 ns of runs/cll_top_signoff_5.rst (u_carrier2/cancel_out[2] into u_cancel_sum) is gone after
the boundary stage's rounds on the views.

Own checks
----------

``make flat-timing`` (both netlists, both levels' sign-off extractions, the carrier's two-cycle
paths applied): PASS in every mode and corner, TNS 0.

============== ============ ============ ============ ============
group          func slow    func fast    shift slow   shift fast
============== ============ ============ ============ ============
clk_dsp setup  +0.071 ns    +1.056 ns    +3.920 ns    +4.826 ns
clk_half setup +0.529 ns    +3.127 ns    +6.246 ns    +8.147 ns
clk_qtr setup  +0.225 ns    +3.174 ns    +16.653 ns   +18.352 ns
recovery       +0.308 ns    +3.329 ns    -            -
path delay     +3.177 ns    +4.742 ns    +1.773 ns    +8.400 ns
hold, worst    +0.184 ns    +0.051 ns    +0.184 ns    +0.051 ns
============== ============ ============ ============ ============

``make clock-skew``: PASS at both corners.

- Insertion, slow: 4.302 ns (clk_dsp), 3.949 ns (clk_half), 4.041 ns (clk_qtr), 1.328 ns
  (clk_bb), 0.838 ns (clk_cfg); fast: 1.915, 1.711, 1.783, 0.555 and 0.350 ns. Limit 4.6 ns.
- Skew within each clock: 0.529 ns worst slow (clk_dsp; 0.505 ns before, since the reset stage
  flops now arrive earlier), 0.291 ns fast.
- Crossing skew, slow: -0.511 (clk_dsp to clk_half, u_rstgen.release_q into u_search),
  -0.398, +0.504, +0.265, +0.432 and -0.321 ns; fast -0.221 ns worst. Limit 0.6 ns. The reset
  crossings into the carriers read -0.334 to -0.431 ns slow (runs/cll_top_boundary_2.rst).
- Carrier clock pin windows: 0.040 to 0.094 ns slow, 0.029 to 0.075 ns fast, against 0.15 ns.

``make ir-straps``: PASS, 0.344% in all against 3.0% (the top's 0.269%, the carrier's 0.073%,
0.002% along the carriers' TopMetal1 pins). ``make utilization``: the carrier 54.3% at the
floorplan and 60.1% final, the top's band 52.8% and 67.5%.

``make scan-sim``: PASS, top chains of 1,119, 1,119, 1,119 and 1,114 flops (4,807 shift cycles at
50 MHz), carrier chains of 900, 900, 900 and 895. ``make views``: PASS, 19 files in
build/views/manifest.txt (GDS of both levels, the top's with the carrier's layout placed four
times, the carrier's LEF and Liberty at three corners, both netlists, SPEF of both levels at three
corners, the SDC of each level and mode, the carrier's pin order).

Release bars
------------

``signoff run --release`` on both levels of the same build (build/signoff_release/, 23:03 to
23:37 UTC, -j 8 at the top and -j 3 at the carrier):

- SIGNOFF FAIL cll_carrier (not signed off): 28 passed; failed: goals
- SIGNOFF FAIL cll_top (not signed off): 28 passed; failed: levels, goals

Every check passed but the outline goals (the top's own, and the carrier's, through levels);
record compared the top's 26 figures with runs/signoff.csv and found them equal.

Runs at c1844c9
---------------

c1844c9 adds a check to test=modem: after a rst_bb_n pulse each carrier gets two words, and 20
slots later every UNDERFLOW_c must match the time since that carrier's last word. The surviving
top mutant 99 (``underflow_count[c] != '1`` stuck at 0) stops one carrier's count altogether, and
the old bench read the count only on carrier 1 (test=regs) and in the runs of 16 on carrier 3. A
copy of the RTL with the count stopped on each carrier in turn failed the new check ("UNDERFLOW_0
reads 0, 14 to 20 expected from the time since the last word"); the unmodified RTL passed every
bench run (17 of 17). The modem test takes 1.9 s.

The bench is shared by both levels, so both were signed off again in the same checkout, with no
stage redone:

- ``make signoff-carrier SIGNOFF_FLAGS="--record -j 14"``: SIGNOFF OPEN cll_carrier: 27 passed;
  open: goals. Mutants 28 of 30 and 17 of 20 (survivors 6, 9, 95, 106, 108), coverage 99.66% and
  99.59%; recorded figures equal to runs/signoff.csv.
- ``make signoff-top SIGNOFF_FLAGS="--record -j 9"``: SIGNOFF OPEN cll_top: 27 passed; open:
  levels, goals. Mutants 29 of 30 and 19 of 20 (survivors 24 and 109; 99 caught), coverage 99.50%
  and 99.35%; recorded figures equal to runs/signoff.csv.
- ``signoff run --release`` on the carrier: SIGNOFF FAIL cll_carrier: 28 passed; failed: goals.
- ``signoff run --release`` on the top: SIGNOFF FAIL cll_top: 28 passed; failed: levels, goals;
  record compared its 26 figures with runs/signoff.csv and found them equal.
