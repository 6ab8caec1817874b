Crossing skew and hand-off views on the build of 551d799
==========================================================

We ran ``make clock-skew`` with scripts/clock_skew.tcl of commit e129819 on the sign-off runs of
the build of commit 551d799 (netlists and SPEF of both levels from build/signoff). The script now
ends with one row per ordered pair of DSP clocks, at the pair of flops with the largest skew either
way, beside the skew within the launch and the capture clock. The table repeats figures that the
script already judged, so its verdict is unchanged. It fails at the slow corner on the clk_dsp to
clk_qtr crossing and on all four carriers' pin windows, and at the fast corner on the pin window
of u_carrier3 (0.195 ns).

Slow corner (build/clock_skew_slow.log)::

    crossing skew at the DSP clock crossing flops, slow_1p08V_125C, limit 0.6 ns
    launch    capture    pairs     skew launch_skew capture_skew result   launching flop -> capturing flop
    clk_dsp   clk_half    3386    0.594       0.574        0.467 met      u_carrier_reset0/stage$_DFF_PN0_ -> u_carrier0/u_decim2/delay_i[45]$_DFF_PN0_
    clk_dsp   clk_qtr     5146    0.658       0.574        0.500 over     u_carrier_reset0/stage$_DFF_PN0_ -> u_carrier0/pending_feedback_frequency[3]$_DFFE_PN0P_
    clk_half  clk_dsp      300    0.178       0.467        0.574 met      u_carrier3/half_toggle$_DFF_PN0_ -> u_carrier3/dsp_phase[1]$_DFF_PN0_
    clk_half  clk_qtr    11249    0.359       0.467        0.500 met      u_carrier0/u_decim2/delay_i[77]$_DFF_PN0_ -> u_carrier0/u_decim2/decimated_i[2]$_DFF_PN0_
    clk_qtr   clk_dsp     2470   -0.454       0.500        0.574 met      u_carrier0/address_port[1]$_DFF_PN0_ -> u_carrier0/transmit_frequency[10]$_DFFE_PN0P_
    clk_qtr   clk_half    7856   -0.262       0.500        0.467 met      u_carrier0/feedback_frequency[5]$_DFFE_PN0P_ -> u_carrier0/u_feedback_nco/accumulator_low[8]$_DFF_PN0_

Fast corner (build/clock_skew_fast.log)::

    crossing skew at the DSP clock crossing flops, fast_1p32V_m40C, limit 0.6 ns
    launch    capture    pairs     skew launch_skew capture_skew result   launching flop -> capturing flop
    clk_dsp   clk_half    3386    0.166       0.215        0.203 met      u_carrier_reset0/stage$_DFF_PN0_ -> u_carrier0/u_decim2/delay_i[45]$_DFF_PN0_
    clk_dsp   clk_qtr     5146   -0.155       0.215        0.240 met      u_carrier_reset2/stage$_DFF_PN0_ -> u_carrier2/pending_transmit_frequency[14]$_DFFE_PN0P_
    clk_half  clk_dsp      300    0.087       0.203        0.215 met      u_carrier3/half_toggle$_DFF_PN0_ -> u_carrier3/dsp_phase[1]$_DFF_PN0_
    clk_half  clk_qtr    11249   -0.199       0.203        0.240 met      u_carrier3/u_decim2/delay_i[45]$_DFF_PN0_ -> u_carrier3/u_decim2/decimated_i[14]$_DFF_PN0_
    clk_qtr   clk_dsp     2470    0.183       0.240        0.215 met      u_carrier3/pending_transmit_frequency[14]$_DFFE_PN0P_ -> u_carrier3/transmit_frequency[14]$_DFFE_PN0P_
    clk_qtr   clk_half    7856    0.162       0.240        0.203 met      u_carrier3/u_capture/elapsed[8]$_DFFE_PN0P_ -> u_carrier3/u_sram_ref/u_sram

The insertion table of the same runs is unchanged from the earlier run of the script (at most
4.462 ns slow, 1.865 ns fast, against 4.6 ns).

Views
-----

``make views`` on the same build wrote 19 files to build/views and its manifest. The top's GDS
already holds the carrier's layout, and the check of the views rule found the cll_carrier cell in
it equal, cell by cell and layer by layer, to build/cll_carrier/6_final.gds. The SPEF of both
levels, extracted in the rule with the technology LEF's via resistances, is byte for byte the
SPEF of the sign-off runs below its header at all three corners. The top's netlist and slow SPEF
from build/views, read into OpenSTA with the carrier's slow Liberty, left 78 drivers unannotated,
all of them on nets without a load.

The carrier's LEF now carries antenna areas (113 inputs, 93 outputs, from
build/cll_carrier/6_final.odb). ``signoff run signoff/cll_top.toml --only macros,antenna --out
build/so_macros`` passed macros (11 of 11) with it. Its antenna check passed with the note
``not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of cll_carrier``, because it
reads the top's final database, whose carrier master still comes from the old LEF. OpenROAD's
check_antennas on the top's final DEF read with the new LEF found 0 net and 0 pin violations.

Not run: the top was not rebuilt on the new LEF, so no routing or diode insertion has seen the
carriers' gate areas yet.
