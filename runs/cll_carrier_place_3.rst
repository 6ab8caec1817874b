cll_carrier placement 3: reset recovery and the up-converter
============================================================

.. image:: cll_carrier_place_3.png

Third carrier placement, with the reference SRAM's row strip widened to eleven rows (41.6 um),
the feedback SRAM's halo edge put on a row boundary, the signal layers limited to Metal2 to Metal5,
and a setup repair after legalization. The floorplan and scan check passes on it (0 misses).

After legalization, slow corner, ideal clocks::

    group          setup_wns   setup_tns   failing  hold_wns
    clk_dsp           -0.517     -11.513        66     0.148
    clk_half          -0.804      -0.804         1    -0.690
    clk_qtr            2.802       0.000         0     0.128
    asynchronous      -2.759   -2168.971      1722     0.922

After ``repair_timing -setup``::

    clk_dsp           -0.523     -12.700        69     0.152
    clk_half          -0.052      -0.052         1    -0.695
    clk_qtr            2.681       0.000         0     0.136
    asynchronous      -0.586    -498.770      1406     0.753

Diagnosis
---------

* Recovery: rst_n goes from the port to the asynchronous reset of all 1,789 flops. The port budget
  leaves 40% of clk_dsp inside the carrier, and a release into clk_qtr also carries 1.005 ns of
  inter-clock uncertainty. repair_design built the fan-out as nine levels of sg13g2_buf_1
  (3.2 ns), and setup repair brought it to -0.59 ns. No buffering closes it: the reset needs a
  register inside the carrier with a whole clk_dsp cycle for its tree.
* clk_dsp: u_interp4.u_second/output_q[8] to u_upconv/sine_high[23] and sine_low[*], 35 logic levels
  of the multiplier in one clk_dsp cycle, with 0.9 ns of fan-out buffering on the first bit.
  Setup repair did not move it.
* clk_half -0.05 ns is the path from scan_in[0] to the first flop of chain 0, timed in the flow
  at functional speed because scan_en is free there. Hold -0.69 ns is the clk_qtr to clk_half path
  into the feedback SRAM's A_DIN (0.67 ns hold time plus 0.41 ns inter-clock uncertainty), which
  hold repair after the clock tree must take.

Fix
---

Both setup failures need RTL changes: a reset register in cll_carrier and a pipeline stage in the
up-converter's multiply. They were sent to the carrier's RTL. The flow keeps the setup repair.

==============================  ==============  ================
figure                          legalized       setup repaired
==============================  ==============  ================
setup WNS, all groups           -2.759 ns       -0.586 ns
setup TNS, all groups           -2181.3 ns      -511.5 ns
hold WNS (ideal clocks)         -0.690 ns       -0.695 ns
cells (buffers)                 33,233 (3,404)  33,261 (3,432)
cell area                       398,326 um2     403,425 um2
utilization, cells and SRAMs    57.0%           57.5%
==============================  ==============  ================

The carrier was not taken past placement: no clock tree, routing, overflow or DRC figures exist.
