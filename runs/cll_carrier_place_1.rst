cll_carrier placement 1 and 2: SRAM data outputs
================================================

The first full placement of the carrier (synthesis, scan replacement, floorplan at 54%, pins, grid,
timing-driven global placement, scan stitching, port buffers, repair_design and legalization) left
64 capacitance violations that repair_design could not remove::

    [INFO RSZ-0036] Found 64 capacitance violations.

    Pin                                    Limit     Cap   Slack
    u_sram_ref/u_sram/A_DOUT[0]             0.06    0.08   -0.01 (VIOLATED)

    Driver pins
     u_sram_ref/u_sram/A_DOUT[0] output (RM_IHPSG13_1P_512x32_c2_bm_bist) (16, 58)
    Load pins
     wire10388/A input (sg13g2_buf_4) 0.00-0.00 (43, 459)

Diagnosis
---------

An SRAM data output may drive 0.06 pF. The reference SRAM faces south and its loads (the search
data registers) lie north of the SRAM stack, so repair_design put a buffer on the straight line to the
load, over the SRAMs, and legalization moved it 400 um to the first free row above them. The
wire to it alone was 0.07 pF. The same happened to the feedback SRAM's outputs.

Fix
---

Before global placement, each SRAM data output gets a buffer in the first row facing its pin, in
the row's orientation, and fixed there (place stage, "SRAM output buffers"). The SRAM's pins are
11.24 um apart, so the buffers do not overlap.

========================  ===========  ===========
figure                    place 1      place 2
========================  ===========  ===========
capacitance violations    64           0
largest legalizer move    205.6 um     23.4 um
setup WNS, clk_dsp        -0.689 ns    -0.950 ns
setup WNS, recovery       -0.903 ns    -1.185 ns
setup TNS, all groups     -552.3 ns    -406.5 ns
cell area                 404,726 um2  401,668 um2
========================  ===========  ===========

Setup figures are at slow_1p08V_125C with ideal clocks, placement parasitics, the 5% derates and
the specification's uncertainties. The clk_dsp and recovery figures moved with placement noise, not
with this fix. Neither run was routed, so overflow and DRC were not measured.
