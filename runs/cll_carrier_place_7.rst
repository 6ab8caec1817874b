cll_carrier placement 7: rst_n at 30% of clk_dsp
================================================

.. image:: cll_carrier_place_7.png

The carrier's rst_n now leaves 30% of clk_dsp (1.736 ns) outside the carrier instead of 60%,
because the top places each carrier's reset register beside that carrier's rst_n pin. The RTL is
the revised one of placement 4, unchanged since (sha256 of ``sha256sum rtl/*.sv``:
7b82deec...). The carrier was built from synthesis with ``make carrier-place`` on 4 threads, with
the stages run through their content cache for the first time. Each chain now ends on its flop
nearest the scan_out pin, since that link is timed as a functional output.

Placed and legalized, before setup repair, slow corner, ideal clocks::

    group          setup_wns   setup_tns   failing  hold_wns
    clk_dsp           -0.249      -0.249         1     0.128
    clk_half           2.173       0.000         0    -0.676
    clk_qtr           -0.416      -0.416         1     0.139
    asynchronous      -1.026    -107.037       350     1.059

After ``repair_timing -setup``::

    group          setup_wns   setup_tns   failing  hold_wns
    clk_dsp            0.041       0.000         0     0.129
    clk_half           2.164       0.000         0    -0.672
    clk_qtr            0.050       0.000         0     0.139
    asynchronous       0.033       0.000         0     0.646

    0.033  rst_n   write_data_port[6]$_DFF_PN0_/RESET_B

Diagnosis
---------

* Recovery from rst_n now meets after repair with 4.05 ns inside the carrier. Before repair the
  tree missed by up to 1.03 ns at 350 flops. The repair buffers the tree, so no reset register
  is needed inside cll_carrier.
* The single clk_dsp and clk_qtr misses before repair were the scan_in link to the first flop of
  chain 0 and the last flop's link to scan_out, both timed only because the flow leaves scan_en
  free. Repair closes both.
* Hold -0.67 ns (clk_qtr to clk_half into the feedback SRAM's A_DIN) is left for hold repair
  after the clock tree.

==============================  ==============  ================
figure                          placement 6     placement 7
==============================  ==============  ================
rst_n budget outside            60%             30%
setup WNS, clk_dsp              +0.033 ns       +0.041 ns
setup WNS, clk_half             -0.064 ns       +2.164 ns
setup WNS, clk_qtr              +1.455 ns       +0.050 ns
setup WNS, recovery             -0.425 ns       +0.033 ns
setup TNS, all groups           -255.0 ns       0.0 ns
hold WNS (ideal clocks)         -0.681 ns       -0.672 ns
cells, buffers                  28,621, 2,255   28,611, 2,245
cell area                       363,606 um2     360,654 um2
core fill, cells and SRAMs      56.4%           56.1%
==============================  ==============  ================

The floorplan and scan check passes (0 misses). The timing views for the top were written from
this database with the planned 1.5 ns tree, so every figure that the top reads from them is an
estimate. No clock tree, routing, overflow or DRC figures exist.
