cll_top placements 4 and 5: scan enable in the flow's timing
=============================================================

.. image:: cll_top_place_5.png

Both placements use the views of the carrier's revised RTL (die 771.36 x 1232.28 um), so the top's
floorplan shrank to a band of 291.06 um and a die of 3155.52 x 1538.46 um (2.05:1), with 85.7 um of
rows in front of the channel table's pins.

Placement 4 gave scan_en, which the flow leaves free, an input delay on clk_dsp so that check_setup
reports no unconstrained SCE pin. After setup repair::

    clk_bb            -1.954   -2085.111      1140     0.423
    clk_cfg           -1.956    -160.989        87     0.461
    clk_half          -1.220     -82.324       171    -0.730
    -1.956  scan_en   u_ctrl_if.cfg_rdata[3]$_DFFE_PN0P_/SCE

Diagnosis
---------

scan_en was then timed from clk_dsp into flops on the modem and control clocks, against edge pairs of
asynchronous clocks, and into every DSP flop of the 3.2 mm band within one clk_dsp cycle. Neither is
a requirement: scan_en only has to settle within a shift period, and sign-off holds it by case
analysis in both modes.

Fix
---

The flow (not the sign-off SDC) bounds scan_en by set_max_delay 20 ns, the shift period, with no
hold check. Placement 5 after setup repair::

    group          setup_wns   setup_tns   failing  hold_wns
    clk_dsp           -0.316      -3.015        19    -0.017
    clk_bb             2.903       0.000         0     0.414
    clk_cfg            8.386       0.000         0     0.438
    clk_half           1.023       0.000         0    -0.745
    clk_qtr            1.818       0.000         0    -0.841
    asynchronous       0.462       0.000         0     0.709

    -0.316  u_carrier3/tx_data[2]   u_dac_sum/pair_high[5]$_DFF_PN0_/D
    -0.191  u_carrier0/tx_data[1]   u_dac_sum/pair_low[6]$_DFF_PN0_/D
    -0.266  u_search/acc_re[2]$_DFFE_PN0P_/Q   scan_out[3]

============================  ===============  ===============
figure (after setup repair)   place 4          place 5
============================  ===============  ===============
setup WNS                     -1.956 ns        -0.316 ns
setup TNS                     -2343.0 ns       -3.0 ns
failing endpoints             1,446            19
hold WNS (ideal clocks)       -0.823 ns        -0.841 ns
cell area                     443,113 um2      436,494 um2
============================  ===============  ===============

The remaining functional misses are the carrier outputs into the pair-sum registers (18 endpoints),
which rest on the carrier's planned 1.5 ns tree and an ideal top tree and so are estimates. The
scan_out[3] path is the last chain flop timed at functional speed in the flow only. The floorplan
and scan check passes (0 misses, utilization 59.5% of the band). Clock tree, hold repair, routing,
overflow and DRC were not run.
