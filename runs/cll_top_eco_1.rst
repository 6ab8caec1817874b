cll_top eco 1: repair on sign-off's parasitics
==============================================

Flow of commit 52320b6: the SDC bounds on the scan links, the channel supply
pairs in the grid stage, and the ECO in rounds on per-corner parasitics. The
top was rebuilt from synthesis to route on the carrier views of 551d799 (the
carrier was not rerun), then the eco and final stages ran. Flow stages on 4
threads, detailed routing and the ECO on 8. Other jobs shared the machine, so
run times are longer than usual.

Why the flow read -0.087 ns where sign-off read -0.561 ns
---------------------------------------------------------

Worst setup path of sign-off 1, u_search data_q[5] to g_lag[0].product_re[22]
(clk_half), from the final stage's report of 551d799 and from sign-off's
timing/func/slow_1p08V_125C/setup.rpt, on the same database:

=============================== ========== ==========
point (ns)                       flow final  sign-off
=============================== ========== ==========
launch clock at data_q[5]/CLK        4.028      4.141
data arrival at product_re[22]/D    14.863     15.440
capture clock at product_re/CLK     14.730     15.365
reconvergence credit                 0.794      0.272
data required                       14.776     14.879
slack                               -0.087     -0.561
=============================== ========== ==========

Three causes, each seen on its own:

* Capacitance. The flow wrote one nominal extraction and read it at both
  corners (C_UNIT 1 PF). Sign-off extracts with the same rules file and via
  resistances, and scales the capacitance unit to 1.12 at the slow corner and
  0.88 at the fast one; apart from that line and the hierarchy divider its
  files were byte for byte the flow's 6_final.spef. The last net of the path
  (place14213/X) carried 263 fF in the flow and 294 fF at sign-off, and the
  data path grew by 0.465 ns. A flow-style session with sign-off's slow
  file read -0.561 ns on this path.
* Two corners in one session. The capture clock up to the clk_half gate was
  taken from the fast corner (clk_dsp input 0.021 ns against 0.051), with a
  reconvergence credit that makes up for it inside clk_half but not on paths
  from clk_dsp into clk_half: the reset-release recovery into u_search read
  -0.744 ns there and -0.578 ns in a session with the slow corner alone, which
  is sign-off's figure. Fast-corner hold on clk_qtr read -0.074 ns against
  sign-off's -0.031 ns.
* Edited nets without wire. The eco stage's repair_timing ran with no
  estimated parasitics (EST-0027), so each net that it made was timed with no
  wire, and the stage's own report after the edits read +0.048 ns.

What changed
------------

The eco stage now works in rounds. Each round writes the routed database,
extracts it as sign-off does (flow/scripts/corner_timing.tcl: the kit's rules,
model index 0, then one copy per corner with the capacitance spread) and times
it in four sessions, func and shift at slow and fast, each with one corner
and one SDC loaded. The repairs read those results: repair_design for slew and
capacitance and sizing for setup in a session that holds the slow corner
alone; runs of three or more rebuffer cells on failing paths taken out; useful
skew only where hold at every checked input of the register (D, SCD, SCE,
reset removal) keeps its margin in both modes at both corners, where the clock
stays within 4.4 ns of its pin, and where no path crosses between clk_dsp,
clk_half and clk_qtr; delay cells at every pin that misses hold by 0.05 ns in
either mode at either corner, sized against the slow setup slack of both
modes. Changed nets are rerouted, and the next round extracts again. Rounds
end when no hold, slew or capacitance miss is left and setup is met or gained
under 10 ps, or after three rounds of repair. The final stage times the top
the same way (reports/final_*).

Trial on the old route
----------------------

The ECO ran first outside the build on the route of 551d799 (a copy of the
project tree in a scratch folder). Figures as its own sessions timed them::

    round 0 func_slow  setup_wns -0.578 setup_failing 70 slew 31 capacitance 57
    round 0 shift_slow hold_wns -0.410 hold_failing 16
    round 0 shift_fast hold_wns -0.260 hold_failing 21
    round 0 edits: 24 chain buffers removed, 0 skew stages, 21 hold cells, 787 nets routed again
    round 1 func_slow  setup_wns -0.266 setup_failing 11 slew 0 capacitance 6
    round 1 shift_fast hold_wns -0.103 hold_failing 20
    round 1 edits: 0 chain buffers removed, 0 skew stages, 20 hold cells, 88 nets routed again
    round 2 func_slow  setup_wns -0.267 setup_failing 6 slew 0 capacitance 2
    round 2 shift_fast hold_wns -0.041 hold_failing 5

The third round's repair_timing crashed in its buffer-removal move (signal
11 in Resizer::estimateSlewsAfterBufferRemoval), so setup repair is now sizing
alone. The hold cells gave about half the fast-corner delay that the first
table assumed, so the table was lowered and up to three cells may go in a row.

Rebuild and ECO
---------------

The pdn stage put the supply pairs in the channels (build/cll_top/logs/pdn.log)::

    channel 0: VDD strap 782.04 to 785.24 um, 21 vias
    channel 0: VSS strap 787.24 to 790.44 um, 21 vias
    channel 1: VDD strap 1573.56 to 1576.76 um, 21 vias
    channel 1: VSS strap 1578.76 to 1581.96 um, 21 vias
    channel 2: VDD core strap at 2367.60 um serves
    channel 2: VSS strap 2372.80 to 2376.00 um, 21 vias
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The same check on the grid stage of 551d799, which had no channel straps,
stops with PSM-0069 on VSS. Global routing ended without overflow, and
detailed routing with 0 violations (route: 3069 s on 8 threads). The ECO
then ran four timing rounds (build/cll_top/reports/eco_rounds.txt)::

    round 0 func_slow  setup_wns -1.228 setup_failing 48 slew 11 capacitance 44
    round 0 shift_slow hold_wns -0.358 hold_failing 16
    round 0 shift_fast hold_wns -0.254 hold_failing 20
    round 0 edits: 31 chain buffers removed, 0 skew stages, 21 hold cells, 673 nets routed again
    round 1 func_slow  setup_wns -1.240 setup_failing 14 slew 3 capacitance 13
    round 1 shift_fast hold_wns -0.062 hold_failing 16
    round 1 edits: 0 chain buffers removed, 0 skew stages, 17 hold cells, 126 nets routed again
    round 2 func_slow  setup_wns -1.249 setup_failing 8 slew 0 capacitance 6
    round 2 edits: 0 chain buffers removed, 0 skew stages, 0 hold cells, 9 nets routed again
    round 3 func_slow  setup_wns -1.234 setup_failing 8 slew 0 capacitance 6

Every round after the first left hold met in both modes at both corners.
Useful skew was refused at every candidate: the pair sums for their hold
(pair_high[14] needs 1.1 ns and its inputs give 0.13), the u_search
multipliers for their clock arrival.

Flow against sign-off
---------------------

``signoff run signoff/cll_top.toml --only slack,electrical,clocks --out
build/so_check`` on the final database, against the final stage's own
sessions (build/cll_top/reports/final_*). Worst paths of each report, slack
in ns:

========== ===== ============================= ====== ========
scene      check endpoint                      flow   sign-off
========== ===== ============================= ====== ========
func slow  setup u_dac_sum/pair_high[16]/D     -1.234 -1.234
func slow  setup u_dac_sum/pair_high[15]/D     -1.219 -1.219
func slow  setup u_dac_sum/pair_high[14]/D     -1.173 -1.173
func slow  hold  u_chan_table/u_sram/A_DIN[12] 0.208  0.208
func slow  hold  u_chan_table/u_sram/A_DIN[7]  0.258  0.258
func slow  hold  u_modem_if/hold_iq[21]/D      0.281  0.281
func fast  setup scan_out[2]                   0.949  0.950
func fast  setup scan_out[3]                   0.985  0.985
func fast  setup scan_out[1]                   1.003  1.003
func fast  hold  u_chan_table/u_sram/A_WEN     0.066  0.066
func fast  hold  u_chan_table/u_sram/A_REN     0.069  0.069
func fast  hold  u_chan_table/u_sram/A_DIN[7]  0.072  0.072
shift slow hold  scan_out[3]                   0.188  0.188
shift slow hold  u_chan_table/u_sram/A_DIN[12] 0.208  0.208
shift slow hold  u_chan_table/u_sram/A_DIN[7]  0.258  0.258
shift fast hold  scan_out[0]                   0.023  0.023
shift fast hold  dac_data[1]                   0.033  0.033
shift fast hold  scan_out[1]                   0.035  0.035
========== ===== ============================= ====== ========

Every figure agrees within 1 ps. The flow's lists hold endpoints within
2 ns of setup, so the shift mode's setup (3.3 ns and more) is not compared.
The typical corner is timed by sign-off only.

Before and after
----------------

============================= ===================== ===================== =====================
check                          sign-off 1 (551d799)  rebuilt, before ECO   after ECO (so_check)
============================= ===================== ===================== =====================
setup, func slow               -0.561 ns, 58 ends    -1.228 ns, 48 ends    -1.234 ns, 8 ends
setup TNS, func slow           -5.625 ns             -15.965 ns            -7.756 ns
hold, func fast                -0.031 ns             met                   met (+0.066 ns)
hold, shift slow / fast        -0.408 / -0.256 ns    -0.358 / -0.254 ns    met / met (+0.023 ns)
output hold, shift             -0.365 ns, 14 to 18   in the above          met
slew pins over                 22                    11                    0
capacitance pins over, slow    53                    44                    6
fanout pins over               1 (clk_cfg root)      1                     1 (clk_cfg root)
============================= ===================== ===================== =====================

The "before ECO" column is the ECO's round 0, timed as sign-off times it.
``signoff run signoff/cll_top.toml --only constrained,exceptions,grid --out
build/so_sdc2`` on the final database passed all three (constrained 19 of
19, exceptions 3 of 3, grid 7 of 7). ``make ir-straps`` on it passed with
0.0028% along the carriers' pins (0.2784% in all, the levels' figures from
the sign-off reports of 551d799).

Open
----

* Setup: -1.234 ns at eight u_dac_sum pair_high registers, all from
  u_carrier3 tx_data[3]. The rebuilt placement spread the pair-sum adder
  across the band: u_dac_sum/_517_ drives 0.29 pF with a 1.42 ns edge. The
  ECO only sizes (rebuffering stops with RSZ-0074), and useful skew there
  would break hold. The old route read -0.578 ns before its ECO at the pair
  sums, so the larger miss comes with the new placement, not the ECO.
* Capacitance: six wire buffers that repair_design added end 0.01 to 0.02 pF
  over 0.30 pF once their nets were extracted; the last round's repair left
  them.
* The clk_cfg root fanout, clock slew and shift port skew belong to the
  clock tree stage and were not touched.
* global_route -end_incremental with a congestion report file wrote one
  report under a garbled file name in the project root during the ECO; it
  was deleted by hand.
* The carrier was not rerun. Its eco and final stages read eco.tcl,
  eco_find.tcl and final.tcl, which changed only in their top branches, so
  their content stamps are stale and the next full build reruns them.
