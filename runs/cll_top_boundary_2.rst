cll_top boundary 2: the views' last miss and the reset crossing, in the final stage
===================================================================================

The release build's top (clean checkout; every stage up to the ECO on the flow inputs of
45980a2) had its final stage run again on the flow of 3f6ea76, on the same ECO database. Two
changes to the boundary stage (flow/scripts/top/boundary.tcl) were behind the rerun.

Causes
------

- Views' setup. On the flow of 5c9c77c the stage ended on flat timing alone: flat timing met at
  round 0, and round 1 was kept with the views at -0.039 ns at two endpoints
  (u_carrier2/cancel_out[2] into u_cancel_sum/low_bits[7] and [8]), which is what the top's
  sign-off then failed on (runs/cll_top_signoff_5.rst). 069dc67 lets the stage go on while the
  views miss setup in any mode and corner.
- Crossing skew. ``make clock-skew`` on that build read -0.615 ns (limit 0.6) on clk_dsp to
  clk_half from u_carrier_reset1/stage into u_carrier1/u_decim2/delay_q[93]. The stage flops of
  the four carrier resets hang on their carrier's clk_dsp feed (flow/scripts/top/balance.tcl),
  behind a chain of 19 or 20 pad buffers (tree_pad, sg13g2_buf_8, about 0.107 ns each at the slow
  corner and 0.046 ns at the fast one) that the tree stage adds to bring them to the carrier's
  mean clk_dsp delay. Their Q drives rst_n, so they launch into every register of the carrier,
  and the carrier's earliest clk_half registers sit 0.4 to 0.6 ns before that mean. A flat read
  of the four flops (a scratch sta session opened as the flat check opens the sign-off runs; not
  committed) gave their clock at 4.002 to 4.171 ns and u_carrier1's earliest clk_half register at
  3.556 ns; their own inputs had hold slack of 0.517 ns or more (SCD, fast corner) and their Q
  removal slack 0.112 ns or more (fast).

Fix
---

boundary_flat.tcl now writes, per top register that launches into a carrier across the DSP
clocks, its most negative and most positive skew to the carrier's registers in the fan-out of the
pins that it reaches (the clock-skew check's definition, capture less launch, late side). Its
figures on the sign-off runs of the earlier final stage equal the check's: -0.6151 ns for
u_carrier_reset1/stage. boundary.tcl takes pad buffers off a launching register's own clock
branch when its most negative skew is under -0.5 ns at the slow corner, as many as bring it
within -0.5 ns at 0.107 ns each, and no more than keep its most positive skew within +0.5 ns; a
round with such a fix left is not the last, and crossings over 0.6 ns at either corner count
against a round in the ranking.

Run
---

``make top-final`` in the release checkout at 3f6ea76 (final stage only; 22:02 to 22:23 UTC, 12
threads), from ``build/cll_top/reports/boundary_rounds.txt`` and ``build/cll_top/boundary/*.crossings``:

.. list-table::
   :header-rows: 1

   * - round
     - views (func slow setup)
     - flat slow / fast
     - reset crossings, slow (fast)
   * - 0
     - -0.062 ns, 1 endpoint; 11 slew misses (test_mode)
     - setup +0.071, hold +0.184 / hold +0.035 ns
     - -0.515 to -0.616 ns (-0.199 to -0.278 ns)
   * - 1
     - -0.013 ns, 1 endpoint
     - +0.071, +0.184 / +0.051 ns
     - -0.334 to -0.431 ns (-0.141 to -0.189 ns)
   * - 2
     - met in every mode, corner and electrical check
     - +0.071, +0.184 / +0.051 ns
     - -0.334 to -0.431 ns (-0.141 to -0.189 ns)

Round 0 (the ECO's database) buffered test_mode (37 loads behind 8 sg13g2_buf_8 and one
sg13g2_buf_16) and u_carrier2/cancel_in[13], put one sg13g2_buf_8 in front of the leaf of
u_carrier0/clk_half, u_carrier2/clk_dsp and u_carrier3/clk_dsp (windows 0.148, 0.129 and 0.145 ns
at the slow corner, target 0.12), took 1, 2, 1 and 1 pads off u_carrier_reset0 to 3/stage, and
resized 2 cells by repair_timing on the views (19 cells edited, 30 nets routed again). Round 1
resized one more cell (2 nets routed again). Round 2 met every view check, flat timing and every
window (0.040 to 0.094 ns slow, 0.029 to 0.075 ns fast), with no crossing under -0.5 ns, and was
kept: ``kept round 2``. The whole stage, GDS included, took 21 minutes.

The top's sign-off on this database and the own checks are in runs/cll_top_signoff_6.rst: slack
passes (func slow setup +0.079 ns), and ``make clock-skew`` passes at both corners (crossing skew
-0.511 ns worst, from u_rstgen.release_q into u_search at the slow corner; the reset crossings no
longer the worst).

Note on the earlier record: runs/cll_top_signoff_5.rst explained the -0.615 ns by the carrier's
clk_half tree reaching its latest register after its mean. The skew is capture less launch, so a
negative figure is a late launch: the flop's clock came 0.615 ns after the carrier's earliest
clk_half register, as read above.
