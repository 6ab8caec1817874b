cll_top sign-off 4: the routed top with the neighbour cancellation
===================================================================

Layout: the route of 728a60c (runs/cll_top_cts_5.rst), repaired by the eco
stage of a926c52 (runs/cll_top_eco_2.rst), then the final stage
(``flow/run_stage.sh cll_top final``, run by hand on that stage's database,
see the README's build note). Carrier: the views, GDS and sign-off run of the
carrier's build with the same netlist. Sign-off: ``signoff run
signoff/cll_top.toml`` in the working build. The own checks ran on the two
sign-off runs.

Sign-off
--------

Every check with a verdict passed except three, each on a pending row that
nothing failed under any more (slack, electrical capacitance and the
gate-level test=adjacent): sign-off asks for such a row to go, and the rows
are removed. DRC passed on every deck in 3,035 s (sign-off does not check density here), and LVS, antenna, routing, IR (0.174%), power, crossings, clocks, constraints, exceptions, coverage and mutants passed. levels failed because the carrier's sign-off report in this build predates two top RTL files, and record because runs/signoff.csv held the figures of f39f8cb; the goals stay open on the outline. Verdict: SIGNOFF FAIL.

Second run: the carrier's sign-off was run again in the same build (SIGNOFF
OPEN, 29 passed, open only on goals), then ``signoff run signoff/cll_top.toml
-j 14 --record``: every check passed (DRC in 2,159 s), record wrote 24
figures to runs/signoff.csv, and the verdict was ``SIGNOFF OPEN cll_top (not
signed off): 28 passed; open: levels, goals``. levels is open because the
carrier is OPEN on its outline goal.

Slack from timing/MODE/CORNER/sta.tsv (worst max and min):

============ ========= ========= =========
mode, corner setup     hold      
============ ========= ========= =========
func slow    +0.040 ns +0.205 ns
func typ     +0.778 ns +0.109 ns
func fast    +1.064 ns +0.060 ns
shift slow   +3.664 ns +0.205 ns
shift typ    +4.375 ns +0.109 ns
shift fast   +4.772 ns +0.060 ns
============ ========= ========= =========

Flat timing
-----------

``make flat-timing`` on both sign-off runs; func slow and func fast again with
the carrier's two-cycle paths applied inside each carrier (the first run
lacked them and read -5.503 ns inside u_cancel, see runs/own_checks_bad_input.rst)::

    group           setup_wns  setup_tns  failing   hold_wns
    asynchronous       -0.185    -23.608      278      0.791
    clk_dsp            -0.219     -1.945       21      0.315
    clk_half            0.040      0.000        0      0.319
    clk_qtr             0.284      0.000        0      0.205

func fast, shift slow and shift fast pass (worst hold +0.060 ns, func fast).

Both misses sit at the carrier boundary. The recovery path leaves
u_carrier_reset1/stage, an sg13g2_sdfrbpq_1 that drives 0.248 pF with a
1.561 ns edge (1.373 ns), and enters u_carrier1's reset tree, which holds an
sg13g2_dlygate4sd3_1 from the carrier's hold repair (0.635 ns). The top's
sign-off reads the same path +0.189 ns at the carrier's rst_n pin, where the
view's setup arc stands for the inside. The exports sum's path into u_carrier0
reads -0.219 ns flat against +0.040 ns on the view. The views are 0.26 to
0.37 ns optimistic at these pins, and the ECO, which times the carriers by
the views, saw nothing to repair.

Clocks
------

``make clock-skew``: insertion 4.151 / 3.797 / 3.884 ns (clk_dsp, clk_half,
clk_qtr) slow and 1.838 / 1.687 / 1.717 ns fast; skew within each clock at
most 0.414 ns slow and 0.240 ns fast; crossing skew at most -0.510 / +0.521 ns
slow and -0.202 / +0.187 ns fast. The slow corner fails on u_carrier1's clock
pins, 0.174 ns apart against 0.15 (clk_half 1.982, clk_dsp 2.094, clk_qtr
2.155 ns); the other carriers are within 0.080 ns.

Other own checks
----------------

- ``make scan-sim``: PASS, top chains 4,719 / 4,719 / 4,719 / 4,694 shift
  cycles to the marker, carrier 900 / 900 / 900 / 895.
- ``make utilization``: carrier 54.3% at the floorplan and 60.1% final
  against 54%; the top's band 52.8% at the floorplan and 64.3% final against
  52%.
- ``make ir-straps``: PASS. On the second sign-off runs: 0.0021% along the
  carriers' TopMetal1 pins (worst u_carrier1 VSS), the carrier's 0.0726%,
  the top's 0.1736%, 0.2483% in all against 3.0%. (A first run, while the
  carrier's report was being rewritten, used the carrier's 1.5% limit in its
  place and read 1.6837%.)
