Carrier build of release 1.2
============================

The carrier was laid out again from the RTL of 8a4c3a7 (export gate, open carrier's residual from
the decimator hold, capture lag plus one, MODE write and the limited flag), with the flow of
release 1.1. The first build ran to its final stage with a fast-corner hold miss that the ECO left,
and the ECO's hold rule was changed before the final build (d4c3244).

First build
-----------

A first try with the open carrier's sample chosen by the mode in front of the residual's adder
read -1.265 ns at global route before repair on the clk_half path from the decimator into the
corrected feedback. The selection moved behind the adder (the decimator's own sample enters only
the closed carrier's whole residual, every other case adds the held sample to a base chosen from
registers), and the build was started again. It read:

=============================== =========================================================
stage                           slow corner
=============================== =========================================================
placement after repair          -0.078 ns (tree stage met)
global route, before repair     -2.017 ns (u_ref_interp into u_interp4, as in release 1.1)
global route, after repair      -0.313 ns, mostly rst_n recovery into u_cancel's delay line
                                (release 1.1: -0.269 ns)
ECO round 0                     func slow -0.121 ns, fast hold -0.190 ns (49 endpoints)
ECO round 2                     setup met, fast hold -0.051 ns at 8 endpoints, 0 cells added
=============================== =========================================================

::

    hold: u_cancel/first_operand[6]$_DFF_PN0_/D misses by 0.101 ns, its setup leaves 0.133, left
    hold: u_cancel/second_operand[6]$_DFF_PN0_/D misses by 0.099 ns, its setup leaves 0.155, left
    hold: u_cancel/second_operand[0]$_DFF_PN0_/D misses by 0.087 ns, its setup leaves 0.208, left

The misses are the short paths from the model registers (clk_qtr) through the operand selection
into the rotation's operand registers (clk_dsp), the crossing that release 1.1 met with +0.003 ns
at the fast corner. The same registers' setup comes from cancel_in through the sum registers'
selection, so a delay cell in front of the D pin had no room. The ECO now puts the cells on the
hold path's own branch when the endpoint has no room: in front of the first gate input after the
startpoint, sized by the setup slack at that input, which only the model register's paths pass.

Final build
-----------

The ECO stage ran again on the same route (the stages up to the route were unchanged):

=============================== =========================================================
ECO round                       result
=============================== =========================================================
0                               func slow -0.121 ns, fast hold -0.190 ns; 107 delay cells
1                               setup met, fast hold -0.032 ns at 5 endpoints; 22 cells
2                               every mode and corner met, no slew, capacitance or fanout miss
=============================== =========================================================

Fifteen of the cells went on branches (``mended on its branch at u_cancel/_16726_/A1`` and so
on), the rest in front of D pins as before. The final stage read setup and hold met at the slow
corner, 104,315 instances with fillers, 6,036 buffers. The carrier's sign-off of this build is
recorded in the README.
