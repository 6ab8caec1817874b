cll_top tree stage and placement on the carrier with the neighbour cancellation
===============================================================================

Builds of commits 3d216f7 to 728a60c, each stage run with ``make top-place``
or ``make top-cts`` on the views of the carrier's final database (build of
de528ba). The run of 7922a45 (cll_top_cts_4.rst) had stopped on slow-corner
insertion, 5.369 ns against 4.6 ns.

Insertion
---------

A path report from the clk_dsp port to ``u_carrier2/clk_dsp`` at the slow
corner showed where the time went::

    u_clkgen.u_gate_dsp.u_cell/CLK   sg13g2_slgcp_1  arr 0.295 slew 0.030 at 1856 1790
    wire17250/A                      sg13g2_buf_16   arr 1.042 slew 0.817 at 1784 1473
    tree_pad17381/A                  sg13g2_buf_8    arr 1.422 slew 0.095 at 1865 1790
    carrier_clock_dsp17244/A         sg13g2_buf_16   arr 1.568
    ...  repeaters every 200 um at 0.14 ns each  ...
    u_carrier2/clk_dsp               cll_carrier     arr 3.501

The tree builder's wire repeater stood 390 um from the gate and the gate
cell, the library's only low-power gate, drove that wire itself (0.67 ns in
the gate, 0.82 ns edge); the way then ran back up to the branch root beside
the gate. The stage now takes the wire repeaters off each gate's net and puts
one buf_16 beside the gate in front of what the gate drove. The H-tree's
stage delay was nearly all the buffer's own, so its repeaters are buf_16
every 400 um instead of buf_8 every 200 um. Clones of a branch root left
idle by moving carrier pins back are removed.

Carrier-pin model at placement
------------------------------

With insertion fixed, the tree stage read -1.65 ns at the exports sum where
placement had read -0.044 ns. The carrier's views from its built tree give
the tree as clock tree path arcs, and the timer already leaves those out on
an ideal clock (``u_carrier3/cancel_out[4]`` came out 0.959 ns after the pin
at placement and 2.768 ns once propagated). The flow also took back the
planned 1.5 ns at every carrier pin, so placement saw the carrier's outputs
1.5 ns early and its inputs 1.5 ns late. The latency is now taken back only
for views written before the carrier's tree. Placement then read -3.8 to
-1.0 ns at the exports sum, depending on the other changes below.

Exports sum and DAC summer
--------------------------

Two further causes stood behind the exports sum. A carrier output drove its
long wire itself (1.62 ns into 0.18 pF), so each carrier output net gets a
buf_16 above its pin. And the sum of four words (a ripple of about 20 gates
after synthesis, 3.9 ns) came after the carrier's own 0.92 ns and up to
1.5 mm of band in one cycle. Two attempts inside one cycle did not help
enough: a carry-select or prefix form of the sum was mapped back to the same
depth by synthesis (2.83 to 3.0 ns against 2.97 ns, unit synthesized alone),
and placing the sum's cells as one cluster between the carriers made the
sum slower (-3.1 ns at placement, the cluster spread over the band). The
register was then moved into the sum (design review, late changes), and the
high words are formed for both low carries before it, so the time after it
is a selection, the saturation and the wire back to the carriers.

The pair adder of the DAC summer sat beside the carriers while its register
was held at the east end, so the result crossed 2.7 mm (-0.454 ns at the
tree stage). The four tx_data words are now registered at the east end as
they come and summed in the next cycle, which is what the plan's port budget
gives that cycle. Both RTL changes keep every output's cycle and value
(Yosys induction proofs against the earlier units; each proof failed on a
copy with one wrong constant) and every top bench run passes with loop
latency 33 on both clk_half phases.

Two faults of the tree stage showed up on the way and are fixed: a lockup
latch was put in front of a buffer that also drove functional loads, which
ran the exports sum through the latch (-2.9 ns), and a register on a clone of
a register branch's root missed the padding (u_dac_sum's clip register, 2.5
ns early on clk_qtr, which failed the crossing check of the stage as it
must).

Results
-------

Tree stage of 728a60c (4_cts.odb), slow corner, estimated wires:

================================= ================ ==============================
item                              7922a45          728a60c
================================= ================ ==============================
carrier pins, slow                3.43 to 3.53 ns  2.14 to 2.24 ns
insertion, clk_dsp                5.369 ns         4.133 ns
insertion, clk_half               5.180 ns         3.817 ns
insertion, clk_qtr                5.237 ns         3.951 ns
pin window, worst                 0.092 ns         0.101 ns
crossing skew, worst, slow        -0.438 ns        -0.504 ns
setup after the stage's repair    not reached      +0.042 ns
hold after the stage's repair     not reached      +0.145 ns slow, +0.054 ns fast
tree checks, two modes, 3 corners fail (insertion) pass
================================= ================ ==============================

Placement of the same commit: setup met (worst 0.000 ns), hold -0.491 ns
before the tree. The widest crossing pair is still u_carrier_reset1's flop
into u_carrier1's clk_half registers, inside 0.6 ns. These are estimates
before routing; the routed and extracted figures are in the sign-off record.

Detailed routing of the same commit (``make top-route``, 8,165 s on 8
threads) ended with 0 DRC violations and, after two rounds of antenna
repair on the routed design (73 and 9 diodes), 0 antenna violations. One re-route pass
spent more than 25 minutes in one worker, in the maze search of one net. On
the flow's post-route estimate setup is -0.026 ns at one endpoint
(``u_carrier0/cancel_out[14]`` into ``u_cancel_sum/high_zero[8]``) and hold
is met. The ECO, the final stage and sign-off had not run on it.
