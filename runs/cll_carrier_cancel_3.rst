cll_carrier with every DSP crossing single-cycle
================================================

Release 1.0's carrier SDC gave two clk_dsp cycles to two groups of u_cancel
paths across clocks: from the clk_qtr delay line, loop register, K and L into
the clk_dsp model and operand registers, and from the clk_dsp back-rotation
words into the clk_qtr corrected feedback and low-pass. The requirements
(Known risks) and the specification (Clocks; Exceptions) time every crossing
among clk_dsp, clk_half and clk_qtr single-cycle.

Changes
-------

Each change is in the datapath chapter (Schedule, Delay line) and the design
review (Late changes; Review of the single-cycle cancellation).

* The own model is a clk_qtr register loaded at ``T - 12`` from the delay
  line read before the move, with K and L as the PHASE write leaves them. L
  below 5 acts as 5, and the line has 27 words (3b41e64).
* N's sums (the carry out of the low bits and the high bits for either
  carry) go into clk_dsp registers one cycle after the back rotation's words,
  and the next clk_qtr edge saturates and chooses them into the N hold
  (8870b03).
* The shares and the low-pass take the residual of the loop sample before,
  with the decimator's sample of that loop sample from a clk_qtr hold; the
  whole residual of an open or switched-off carrier keeps the sample itself
  (161cb27, review finding S1).
* The carrier's functional SDC keeps only the export's two-cycle group
  inside clk_dsp. ``make sdc-crossings`` passes the carrier with 2
  exceptions, none between two of the three clocks; on release 1.0's SDC it
  failed 4 of 6 (runs/own_checks_bad_input.rst).

Placements
----------

The placement stage's report (slow corner, estimated wires, after repair):

================================== ========== ========== ==========================================
RTL                                clk_dsp    clk_qtr    worst path
================================== ========== ========== ==========================================
3b41e64 (N in one cycle)           -0.362 ns  +0.024 ns  back_i[50] to neighbours_i[13], 31 failing
8870b03 (N's sums registered)      -0.043 ns  -0.019 ns  back_q[84] to neighbours_q[18], 1 failing
161cb27 (decimator hold), decisive -0.032 ns  -0.001 ns  3 and 1 failing
================================== ========== ========== ==========================================

Before repair the first placement read -1.189 ns at the same registers. The
decisive build's floorplan stage reads cells of 551,766 um2 after scan
insertion and SRAMs of 159,440 um2, which the 54% rule at 1.6:1 turns into a
core of 907.20 x 1,451.52 um and a die of 916.80 x 1,466.64 um
(1,344,615 um2, goal at most 1,360,000 um2; release 1.0 1,320,303 um2).

Decisive build
--------------

================================== ================================================
stage                              result
================================== ================================================
synthesis                          40,685 cells, u_cancel 13,516 (release 1.0:
                                   39,937 and 12,603)
placement                          -0.032 ns clk_dsp, -0.001 ns clk_qtr, 223 s
tree                               met after repair, hold met, 197 s
route                              -0.269 ns after repair at global route (121
                                   endpoints, neighbours_q[16] worst), no
                                   overflow; -0.244 ns on the route stage's
                                   estimate after detailed routing, 2,564 s on
                                   8 threads
ECO on sign-off's extraction       round 0: func slow -0.226 ns (67 endpoints,
                                   rst_n recovery into u_cancel's clk_qtr
                                   registers), fast hold -0.119 ns; round 1:
                                   setup met, fast hold -0.084 ns; round 2: hold
                                   -0.015 ns at 2 endpoints; round 3: every mode
                                   and corner met
================================== ================================================

The picture runs/cll_carrier_units.png (``make carrier-units``) shows each
placed cell of the final database in its unit's colour, with the two SRAMs
in outline; runs/cll_carrier_units.txt gives the colours.
