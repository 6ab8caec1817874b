cll_top clock tree 1: branches to the carriers and the top's registers
=====================================================================

The top was rebuilt from synthesis on the routed carrier's views (``make
top-final``, with the RTL of commit d2f4f72) and reached its clock tree. Its
band now holds 471,700 um² of cells (band 336.42 um tall, die 3155.52 x
1583.82 um).

What the tree builder did first
-------------------------------

With its own allowance for a block's insertion delay, the tree builder put
delay buffers in front of the top's registers until their mean arrival was
6.07 ns (clk_half) and 5.10 ns (clk_qtr), against the 4.6 ns insertion limit.
It also hung the branch to the carriers' pins from a leaf of the register
tree, so that the carriers' pins came at 4.06 ns::

    u_clkgen.u_gate_half.u_cell/GCLK        0.589
    clkbuf_leaf_32_half_clock/X             2.114
    carrier_clock_half/X                    2.263
    wire/X (u_carrier0 clk_half pin)        4.061

What the stage does now
-----------------------

* Each divider gate drives two branch buffers: one for the four carriers'
  pins and one for the top's registers. The tree builder takes a net that is
  driven by a buffer of its own list as already built (CTS-0105), so the branch
  roots are sg13g2_buf_2 and every branch net is named in -clk_nets.
* The builder's allowance for the carriers' insertion is off, the buffer
  distance is 200 um and sg13g2_buf_16 is allowed, because the trees span
  3 mm.
* The carriers' own mean tree delay is read from the carrier's timing-view
  session (slow: clk_dsp 1.352, clk_half 1.141, clk_qtr 1.317 ns), and the
  branches are padded until the carriers' pins plus that delay and the top's
  registers meet::

    before: carrier_dsp 3.586 top_dsp 2.531 carrier_half 3.907 top_half 2.608
            carrier_qtr 3.632 top_qtr 2.483
    after:  carrier_dsp 3.851 top_dsp 4.032 carrier_half 3.907 top_half 3.927
            carrier_qtr 3.897 top_qtr 3.921

Result and diagnosis
--------------------

The means meet, but the tree is not usable yet. After the tree and repair,
slow corner, placement estimate::

    group          setup_wns   setup_tns   failing  hold_wns
    clk_dsp           -3.779     -31.481        22     0.106
    clk_half          -4.098     -20.577        71     0.375
    clk_qtr           -3.550     -13.779         6     0.140
    asynchronous      -2.613   -3947.332      1993     0.732

* The register branch of clk_dsp spreads over the whole die with only 64
  sinks, and the register that drives u_carrier0's rst_n sees its clock at
  8.76 ns, 4.7 ns after the branch's mean. The worst setup paths all start
  there (u_carrier_resetN/stage to u_carrierN/rst_n).
* The divider counter and the reset release register are on the same delayed
  branch, while the clock gates that they enable sit on the root. The gate
  enables miss by 2.7 ns, and the reset release misses recovery at 1,993
  registers.
* The next pass keeps u_clkgen and u_rstgen on the gate's root side, gives the
  carrier reset registers and the other far registers their own balanced
  leaves, and judges insertion by the worst register, not the mean.

Global routing of this database had not removed its overflow when the run was
stopped: 60 of 100 extra iterations with the layer adjustments of 0.65, 0.5 and
0.15, and the same in a second try with 0.4, 0.3 and 0.1. The route stage
places 831 antenna diodes beside the carriers' pins first, all within the 330 um
pin spans on the carriers' north edges, which is the first place to look in the
congestion map. No routed top, no top GDS and no top sign-off exist yet.
