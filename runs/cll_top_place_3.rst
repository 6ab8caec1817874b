cll_top placements 1 to 3: scan links between asynchronous clocks
=================================================================

.. image:: cll_top_place_3.png

The top was synthesized with the four carriers as black boxes, read as the abstract and timing views
written from the third carrier placement (one corner a session, with a planned 1.5 ns carrier
tree), then scan-replaced, floorplanned (band 283.5 um at 52%, die 3236.16 x 1564.92 um), given
its pins and grid, and placed with the carrier's place stage. Its timing is an estimate, since the
carrier stands in as an abstract of an unrouted block with no built tree.

The first placement read, after setup repair::

    clk_dsp           -5.438     -18.038        18     0.186
    clk_bb            -5.118     -59.499        51     0.422
    clk_cfg           -1.303     -12.876        10     0.442
    clk_qtr           -1.259     -32.028        26    -0.849

    -5.438  u_modem_if/g_fifo[0].u_fifo.memory[5][2]$_DFFE_PP_/Q   scan_out[3]
    -5.118  u_carrier3/scan_out[2]   u_modem_if/g_fifo[1].u_fifo.memory[0][13]$_DFFE_PP_/SCD
    -1.303  u_regs/reg_wdata[12]$_DFFE_PN0P_/Q   u_ctrl_if.bus_addr[0]$_DFFE_PP_/SCD

Diagnosis
---------

The flow times the shift paths with functional clocks, since scan_en is left free so that hold repair
sees them. Chains stitched by placement alone ran from clk_qtr flops into clk_bb and clk_cfg flops
and back, and each such link was timed against an edge pair of two asynchronous clocks, which never
occurs: in shift every register runs on clk_dsp through the scan clock muxes. 104 of the 105 failing
endpoints were such links. Sign-off times them in shift mode, where they are ordinary clk_dsp paths.

Fix
---

* Placement 2: chains ordered by clock domain, and the flow (not the sign-off SDC) leaves out scan
  links between asynchronous clocks. Chain 0 then held only clk_bb flops and ended on a FIFO
  storage flop timed against scan_out on clk_dsp (-5.232 ns).
* Placement 3: chain k takes a quarter of the modem and control flops and then a quarter of the DSP
  flops, so every chain ends on a DSP clock, and the last flop is never a synchronizer's first stage
  (the floorplan check had found chain 3 ending on u_wr_to_rd.meta).

After placement 3 the only failing endpoints are carrier outputs into the pair-sum registers::

    clk_dsp           -0.291      -1.896        15     0.186
    -0.291  u_carrier3/tx_data[2]   u_dac_sum/pair_high[2]$_DFF_PN0_/D
    -0.113  u_carrier0/tx_data[0]   u_dac_sum/pair_low[8]$_DFF_PN0_/D

============================  ===========  ===========  ===========
figure (after setup repair)   place 1      place 2      place 3
============================  ===========  ===========  ===========
setup WNS                     -5.438 ns    -5.232 ns    -0.291 ns
setup TNS                     -122.4 ns    -7.1 ns      -1.9 ns
hold WNS (ideal clocks)       -0.849 ns    -0.849 ns    -0.849 ns
cell area                     438,339 um2  437,546 um2  437,477 um2
============================  ===========  ===========  ===========

The floorplan and scan check passes on placement 3 (utilization 59.0% of the band, 3,019 scan flops
on four chains through the carriers). Hold, the clock tree, routing, overflow and DRC were not run.
The tx_data paths carry the carrier's planned 1.5 ns tree on the launch side and an ideal top tree on
the capture side, so they will move once both trees exist.
