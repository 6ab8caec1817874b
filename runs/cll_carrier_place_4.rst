cll_carrier placement 4: revised carrier RTL
============================================

.. image:: cll_carrier_place_4.png

The carrier's RTL was revised after placement 3 (a pipeline stage in the up-converter, smaller
loop filter and down-converter), and the whole carrier flow was run again from synthesis with the
same scripts.

Synthesis gave 27,328 cells, of which 1,205 are ABC buffers, so 26,123 without them against
17,000 planned. The largest units are u_ref_interp (5,856), u_loop_filter (5,657), u_upconv
(3,473), u_downconv (2,217) and the two NCOs with their sine tables (about 2,150 each). The
floorplan sized the core from 341,873 um2 of scan-replaced cells and 159,440 um2 of SRAM at 54%,
giving a die of 771.36 x 1232.28 um.

After ``repair_timing -setup``, slow corner, ideal clocks::

    group          setup_wns   setup_tns   failing  hold_wns
    clk_dsp            0.033       0.000         0     0.127
    clk_half          -0.064      -0.064         1    -0.681
    clk_qtr            1.455       0.000         0     0.138
    asynchronous      -0.425    -254.977      1096     0.418

    -0.425  rst_n   u_capture/capture_lag[5]$_DFFE_PN0P_/RESET_B

Diagnosis
---------

* clk_dsp now meets: the up-converter's multiply fits its cycle after the RTL change.
* Recovery from rst_n still fails at 1,096 of 2,002 flops. rst_n still goes straight from the port to
  every asynchronous reset, with 40% of clk_dsp inside the carrier and 1.005 ns of inter-clock
  uncertainty into clk_qtr. This needs a reset register inside cll_carrier.
* clk_half -0.064 ns is the scan_in[0] link to the first flop of chain 0, timed only in the flow.
  Hold -0.68 ns is the clk_qtr to clk_half path into the feedback SRAM's A_DIN, for hold repair
  after the clock tree.

==============================  ==============  ================
figure                          placement 3     placement 4
==============================  ==============  ================
cells without ABC buffers       29,575          26,123
scan flops                      1,789           2,002
setup WNS, clk_dsp              -0.523 ns       +0.033 ns
setup WNS, recovery             -0.586 ns       -0.425 ns
setup TNS, all groups           -511.5 ns       -255.0 ns
hold WNS (ideal clocks)         -0.695 ns       -0.681 ns
cell area                       403,425 um2     363,606 um2
core fill, cells and SRAMs      57.5%           56.4%
==============================  ==============  ================

The floorplan and scan check passes (0 misses). No clock tree, routing, overflow or DRC figures exist.

Placement 5
-----------

The flow then gave scan_en (left free in the flow's own timing) a whole clk_dsp cycle, so that
check_setup reports no unconstrained endpoint and the stage can fail on any such warning. The
carrier was placed again from the same netlist. After setup repair: clk_dsp +0.031 ns,
clk_half -0.061 ns (the scan_in link), clk_qtr +0.634 ns, recovery -0.482 ns at 1,141 flops,
hold -0.687 ns, cell area 365,293 um2, 0 misses in the floorplan and scan check.

Placement 6
-----------

Placement 5 timed scan_en against clk_dsp, which at the top failed on every modem and control
flop (see the top's record). The flow now bounds scan_en by the 20 ns shift period instead. Placed
again with that setting, the carrier came out exactly as placement 4 (same cell count, area and
slack to the picosecond), and the views for the top's final placement were written from it.
