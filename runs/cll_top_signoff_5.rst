cll_top signoff 5: the clean-checkout build on the flow of 45980a2 and 5c9c77c
===============================================================================

The top's database is that of runs/cll_top_place_9.rst and runs/cll_top_boundary_1.rst: a clean
checkout on the new machine, carrier and top stages on the flow inputs of 45980a2, the top's final
stage (with the boundary repair) on those of 5c9c77c. ``make signoff-top SIGNOFF_FLAGS="--record -j
12"`` ran in that checkout after ``make signoff-carrier`` (SIGNOFF OPEN cll_carrier: 27 passed,
open only on goals; lock not applicable in that checkout), then the own checks on its outputs.

Sign-off
--------

Each check's line as the run printed it (build/signoff/cll_top/)::

    PASS  design  size  placement  grid  antenna  structure  crossings  equiv  bench  macros
    PASS  parasitics  electrical  corners  coverage  clocks  constrained  sdc  exceptions
    PASS  routing  power  gatesim  rtl  ir  lvs  mutants
    FAIL  slack        35 of 36 items passed, 181 s
          fail setup/func/slow_1p08V_125C: -0.038615 ns (at least 0), u_carrier2/cancel_out[2] to
          u_cancel_sum/low_bits[7]$_DFF_PN0_/D; 2 of 9490 endpoints miss, by 0.06364 ns in all

    PASS  drc          3 of 3 items passed, 2299 s
    SIGNOFF FAIL cll_top (not signed off): 26 passed; failed: slack; open: levels, goals;
    not applicable: lock, frozen, rebuilt, faults, record

levels is open because the carrier's own run is OPEN (on its outline goal), goals on the top's
outline goal; both stand in signoff/pending. --record wrote the run's figures to runs/signoff.csv:
setup -0.038615 ns, hold +0.05131 ns, power 230.265 mW, cell area 760,671 um2, wire 3.718 m.

The slack miss is the one that the final stage's own timing read (-0.039 ns, TNS -0.064 ns, two
endpoints): sign-off and the flow's timing agree within 0.4 ps. Sign-off times the carriers by
their Liberty views; flat timing of both levels meets the same paths (below). Electrical passes:
the boundary stage's buffers on test_mode removed the only misses that the ECO had left.

Own checks
----------

``make flat-timing`` (both netlists, both levels' sign-off extractions, the carrier's two-cycle
paths applied): PASS in every mode and corner.

===================== ==================== ==================
mode, corner          worst setup          worst hold
===================== ==================== ==================
func, slow            +0.071 ns (clk_dsp)  +0.184 ns (clk_half)
func, fast            +1.061 ns (clk_dsp)  +0.051 ns (clk_half)
shift, slow           +1.773 ns            +0.184 ns
shift, fast           +4.830 ns            +0.051 ns
===================== ==================== ==================

The earlier build failed func slow at the carrier boundary (-0.185 ns recovery, -0.219 ns setup);
here no boundary path comes within 0.1 ns.

``make clock-skew``, slow corner: insertion 4.302 ns (clk_dsp), 3.949 ns (clk_half), 4.041 ns
(clk_qtr) against 4.6 ns; skew within each clock 0.505 ns worst (clk_dsp); each carrier's three
pins within 0.043 to 0.093 ns; crossing skew within 0.6 ns on five of the six pairs (+0.503,
-0.490, +0.431, -0.321, +0.265 ns), and over it on one: clk_dsp to clk_half, -0.615 ns from
u_carrier_reset1/stage into u_carrier1's clk_half registers (u_decim2/delay_q[93]). The stage flop
is clocked from its carrier's clk_dsp branch by a leaf beside the carrier's own; the carrier's
internal clk_half tree reaches its latest register 0.12 ns after its mean. At the fast corner every crossing pair is met (-0.278 ns worst, the same pair), insertion is
1.914 ns (clk_dsp) and skew within each clock 0.280 ns.

``make scan-sim``: PASS (top chains of 1,119, 1,119, 1,119 and 1,114 flops, carrier 900, 900, 900
and 895). ``make utilization``: the top's band 52.8% at the floorplan (target 52%), 67.5% in the
final database; the carrier 54.3% and 60.1%. ``make ir-straps`` (after the top's sign-off had written its
report): PASS, 0.344% in all against 3.0%: the top's 0.269%, the carrier's 0.073% and 0.002% along
the carriers' TopMetal1 pins (worst u_carrier1 VSS). A first run, made before that report existed,
counted the top at its 1.5% limit and is not used.
