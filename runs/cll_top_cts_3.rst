cll_top clock tree 3: carrier pins aligned at the pins
=====================================================

Same synthesis, scan and placement as route 2 (build/cll_top/3_place.odb);
only the tree stage changed (``make top-cts``, 4 threads), then the route
stage on 8. The carrier flow is untouched apart from its clock file.

Causes
------

* The balance step aligned each carrier pin plus the carrier's mean tree
  delay, not the pins. The carrier's clk_half tree reads about 0.2 ns shorter
  than the other two, so the step set the clk_half pins 0.2 ns late.
* The carrier's clock file (abstract stage) was not stale: forcing a timing
  update before reading the arrivals changes none of its figures. The
  sign-off figure for clk_half (1.344 ns) is higher because sign-off drives
  every carrier input with sg13g2_buf_4, and the clk_half pin carries
  0.124 pF (5 fF on the other two), since it feeds two tree branches across
  the carrier. A session like the abstract's, with sign-off's driver and
  parasitics, gives sign-off's figures exactly (1.3575, 1.3441, 1.3237 ns
  for clk_dsp, clk_half, clk_qtr); without the driver it gives 1.126 ns for
  clk_half. The top drives that load with
  its own leaf and times it at the pin, so the figure without a driver is
  the one that adds to a top pin arrival.
* The branch roots that the stage inserts at each gate were left by
  insert_buffer at the centroid of their loads: the carrier roots at the
  die's centre, 360 um from the gates, on sg13g2_buf_2 (0.45 ns), and the
  weak gates then drove long wires (gate output slew 0.48 to 0.94 ns, gate
  delays 0.47, 0.62 and 0.74 ns for clk_dsp, clk_half and clk_qtr).
* In shift the scan clock muxes' clk_dsp inputs hung on the padded clk_dsp
  register branch, so the 1,236 modem and control registers arrived about
  1 ns after the clk_dsp registers and set the mean.
* Far registers (u_carrier_reset0, the pair sums, the reset synchronizers)
  shared a leaf with registers up to 1.4 mm away; the clk_cfg tree's root
  drove 16 loads.

Fixes (flow/scripts/top/balance.tcl, flow/scripts/top/tree_check.tcl)
---------------------------------------------------------------------

* The tree builder's buffers below each carrier branch are removed and each
  DSP clock gets an H-tree: a leaf beside each carrier pin, a node midway
  between the two carriers of each half and one at the centre, sg13g2_buf_8
  repeaters every 200 um. The three trees are alike and run side by side.
  Both branch roots of each clock are sg13g2_buf_16, set beside the gate.
* Targets: every carrier pin at the latest carrier pin; each register branch
  at that time plus the carrier's mean tree delay for its clock; the shift
  branch at the clk_dsp registers' target.
* A shift branch from the clk_dsp gate drives the two muxes' clk_dsp inputs.
  A mux input counts as its own arrival plus the mean that the tree below
  the mux adds in the functional mode (0.802 ns control, 1.082 ns modem).
* A scan link into or out of the modem and control registers gets a lockup
  latch (sg13g2_dllrq_1, RESET_B tied high) beside the launching flop, on
  that flop's clock: 12 latches. They are inserted in the tree stage,
  because stitch_scan.tcl and place.tcl are inputs of the carrier's stages
  too and a change there would rebuild the carrier.
* Every tree net with more than 8 loads is split by location (the clk_cfg
  root and four modem leaves that the latches had filled to 9).
* A register whose clock edge exceeds 0.16 ns at the slow estimate gets a
  leaf buffer beside it with repeaters back to its driver (11 sinks).
* The stage writes the balanced tree and checks it in six sessions of one
  corner each (func and shift at slow, typ and fast): pin window 0.15 ns,
  crossing skew 0.6 ns with each carrier pin counted with the carrier's
  earliest and latest tree delay, insertion 4.6 ns, clock pin slew 0.15 ns
  at typical, shift port skew 0.6 ns. A miss fails the stage.

The abstract stage now updates the timer before reading the arrivals and
writes each clock's earliest and latest register beside the mean. Carrier
tree delay (``make carrier-abstract``, flow extraction, late arrival):

.. list-table::
   :header-rows: 1

   * - clock
     - slow mean (min, max)
     - typ mean (min, max)
     - fast mean (min, max)
   * - clk_dsp
     - 1.354 (1.203, 1.400)
     - 0.866 (0.769, 0.896)
     - 0.592 (0.527, 0.613)
   * - clk_half
     - 1.151 (0.980, 1.308)
     - 0.767 (0.657, 0.876)
     - 0.550 (0.474, 0.630)
   * - clk_qtr
     - 1.315 (1.163, 1.365)
     - 0.851 (0.755, 0.889)
     - 0.591 (0.528, 0.620)

Tree stage (placement estimate)
-------------------------------

Balance log (slow, build/cll_top/logs/cts.log)::

    before balance: carrier_dsp    sinks    4 min 2.309 mean 2.375 max 2.441
    before balance: carrier_half   sinks    4 min 2.257 mean 2.324 max 2.393
    before balance: carrier_qtr    sinks    4 min 2.187 mean 2.227 max 2.292
    after round 2: carrier_dsp    sinks    4 min 2.357 mean 2.373 max 2.390
    after round 2: register_dsp   sinks   66 min 3.703 mean 3.754 max 3.864
    after round 2: carrier_half   sinks    4 min 2.342 mean 2.377 max 2.411
    after round 2: register_half  sinks  942 min 3.499 mean 3.549 max 3.626
    after round 2: carrier_qtr    sinks    4 min 2.347 mean 2.383 max 2.400
    after round 2: register_qtr   sinks 1339 min 3.653 mean 3.698 max 3.779
    after round 2: shift_dsp      sinks    2 min 3.740 mean 3.745 max 3.750
    tree balance buffers: 512

The stage's own check (build/cll_top/logs/cts_tree_*.log) on the tree of
route 2 (build/cll_top/4_cts.odb of commit 551d799, the bad input) and on
the new tree:

.. list-table::
   :header-rows: 1

   * - figure
     - tree 2, slow / fast
     - tree 3, slow / typ / fast
   * - pin window, worst carrier
     - 0.241 (u_carrier3) / 0.154, FAIL
     - 0.073 / 0.057 / 0.055
   * - crossing skew, worst pair
     - -0.321 / -0.422
     - -0.517 / -0.425 / -0.380
   * - insertion, worst clock
     - 4.226 / 2.179
     - 3.864 / 2.654 / 1.985
   * - clock pin slew (limit at typ)
     - 0.610 / 0.578, 16 pins over, FAIL
     - 0.129 / 0.118 / 0.114
   * - shift port skew
     - -1.045 (slow), FAIL
     - 0.136 / 0.121 / 0.151

The worst crossing in tree 3 is u_carrier_reset1/stage (clk_dsp, at the end
of its far-sink repeaters) into u_carrier1's earliest clk_half register.

After the tree's repair the slow corner reads -1.113 ns inside u_search:
repair_timing strung 60 sg13g2_buf_1 (rebuffer*) on data_q[54] to
g_lag[0].product_re[7]. The route stage's repair on the global routes took
the chain out again (-1.974 ns before, -0.258 ns after, u_search
best_square), as in route 2 (-0.265 ns).

Routed and final
----------------

``make top-final`` (route 2,993 s on 8 threads, 0 antenna violations; the
ECO and final stages of this branch unchanged). After detailed routing the
flow reads setup -0.357 ns inside u_search. The ECO's useful-skew step put
55 skew_pad stages in front of the clocks of ten u_search
g_lag[0].product_re registers (bits 18 to 32).

Sign-off (``signoff run signoff/cll_top.toml --only clocks,slack,electrical
--out build/so_clk``): every clock item passes, and only the pending rows
that no longer fail are reported.

.. list-table::
   :header-rows: 1

   * - item
     - route 2 (cll_top sign-off 1)
     - tree 3
   * - clock pin slew, typical
     - 303.5 ps, 10 pins over
     - 89.8 ps
   * - port skew, shift, slow / typ / fast
     - 1.012 / 0.672 / 0.476 ns
     - 0.185 / 0.125 / 0.098 ns
   * - port skew, func, clk_dsp slow
     - 0.122 ns
     - 0.111 ns
   * - fanout
     - clkbuf_0_cfg_clock/X 16
     - met
   * - hold, shift, slow
     - -0.408 ns (scan links into u_modem_if FIFOs)
     - -0.169 ns (u_cordic x[30] into product_re[30] SCD)
   * - output hold, shift
     - -0.365 ns, 14 of 54
     - met
   * - setup, func, slow
     - -0.561 ns
     - -0.579 ns

Flat own check (scripts/clock_skew.tcl with TOP_RUN=build/so_clk, logs
build/clock_skew_clk_slow.log and _fast.log)::

    carrier        clk_dsp   clk_half    clk_qtr     window   (slow)
    u_carrier0       2.278      2.295      2.320      0.042
    u_carrier1       2.277      2.291      2.356      0.079
    u_carrier2       2.296      2.373      2.313      0.077
    u_carrier3       2.298      2.367      2.318      0.068
    carrier        clk_dsp   clk_half    clk_qtr     window   (fast)
    u_carrier0       0.966      0.973      0.981      0.015
    u_carrier1       0.968      0.971      1.013      0.044
    u_carrier2       0.976      1.011      0.983      0.035
    u_carrier3       0.977      1.007      0.986      0.030

.. list-table::
   :header-rows: 1

   * - flat figure
     - route 2, slow / fast
     - tree 3, slow / fast
   * - insertion
     - 4.462 / 1.865 ns
     - 4.308 / 1.879 ns
   * - skew, clk_dsp
     - 0.574 / 0.215 ns
     - 0.331 / 0.213 ns
   * - skew, clk_half
     - 0.467 / 0.203 ns
     - 0.987 / 0.445 ns, FAIL
   * - skew, clk_qtr
     - 0.500 / 0.240 ns
     - 0.253 / 0.145 ns
   * - crossing, worst
     - 0.658 ns (u_carrier_reset0 into u_carrier0) / 0.199 ns
     - 0.718 ns (u_rstgen.control_q into product_re[31]), FAIL / 0.312 ns
   * - crossing into the carriers
     - 0.658 / 0.166 ns
     - 0.421 / 0.246 ns

The slow corner fails only at the product registers that the ECO delays:
the latest clk_half sink is product_re[31] at 4.308 ns, against 3.626 ns
for the latest clk_half register at the tree stage, and both crossing
misses end there. The fast corner passes.

Not checked
-----------

* The tree stage's own check runs before the ECO, so it does not see the
  ECO's clock stages. The flat check does.
* drc, lvs, antenna, routing, power and ir were not rerun on this layout,
  nor ``make flat-timing``.
* ``python3 scripts/scan_shift_sim.py cll_top`` on the final database
  flushes all four chains through the 12 lockup latches (2,898, 2,898,
  2,898 and 2,884 cycles to the marker, as expected): PASS.
* The carrier pins are timed against the carrier's tree delay without a
  driving cell, and the flat check confirms the resulting alignment only at
  the slow and fast corners.
