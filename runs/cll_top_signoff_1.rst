cll_top sign-off 1: first full runs of the routed top
======================================================

Database: the top of commit 551d799 (runs/cll_top_route_2.rst, then the eco and
final stages), on the carrier of the same commit. Both runs are
``signoff run signoff/cll_top.toml --record``; the carrier was run the same way
just before the second (SIGNOFF OPEN, 24 checks passed, bench, coverage,
mutants and gatesim open on the listed bench misses).

ECO before sign-off
-------------------

The eco stage read its own extraction of the route (slow: clk_dsp -0.306 ns at
the pair sums, recovery -0.407 ns from the reset release into u_search; fast:
hold -0.044 ns) and applied, on the routed database:

* 189 sg13g2_buf_8 beside carrier output pins whose loads lie more than 300 um
  away (u_carrier2 tx_data[0] had driven 0.245 pF with a 1.55 ns edge);
* sizing only (rebuffering on the routed database stopped with RSZ-0074,
  "Failed to build tree from global routes"): 16 cells up;
* useful skew, 11 sg13g2_buf_8 in front of the clock pins of pair-sum
  registers whose launched paths and hold could give the time;
* the 209 hold mends that the extraction asked for.

715 nets were routed again (violations by round 6023, 855, 787, 3, 0, and two
antenna rounds to 0). The stage's own extraction of the result read setup
-0.087 ns (u_search, clk_half) and -0.060 ns (u_carrier3 rst_n), hold -0.032
ns.

First run: what it found
------------------------

Besides the classes that the second run still shows (below)::

    FAIL  grid         6 of 7 items passed, 39 s
            fail connected/VSS: 2000 pins and shapes are cut off: FILLER_11_0/VSS, ...
    FAIL  crossings    1 of 2 items passed, 95 s
            fail unlisted/func: 15474 crossings with no [[crossing]] entry
    FAIL  lvs          10 of 11 items passed, 536 s
            fail opens: 1 opens: VSS is in 2 pieces, the smallest with u_carrier0/VSS (390.48, 623.70), ...

Diagnosis of the VSS open: the band's TopMetal1 straps end at the carriers'
north edge, and the TopMetal2 straps over the carriers meet only the
carriers' TopMetal1 pins, so the two halves of each supply join only through a
strap that runs down a channel. The core grid's pitch put full-height VDD
straps in the first and third channels and no VSS strap in any. The final
stage now adds one VSS strap on TopMetal1 down each channel with a via at each
VSS TopMetal2 crossing (flow/scripts/top/channel_straps.tcl); OpenROAD's own
check_power_grid then reports all shapes of both nets connected.

The crossings were listed in signoff/cll_top.toml (synchronisers for the Gray
pointers and handshake flags, reset entries, qualified entries for the FIFO
words and the control port's held fields, a static entry for the carriers'
constant status bits, and one entry of scheme other for the DSP reset
synchronizer, whose first stage resets the second asynchronously). A run of
``--only crossings`` then passed 12 of 12.

The first run was stopped in drc.

Second run
----------

With the channel straps and the crossing entries (commit 551d799), the full
run took 30 minutes, half of it in drc::

    PASS  grid         7 of 7 items passed, 32 s
    PASS  crossings    12 of 12 items passed, 85 s
    FAIL  electrical   5 of 19 items passed, 157 s
            fail slew/func/slow_1p08V_125C: 22 pins over; worst u_carrier3/reg_wdata[0] 2.819 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 53 pins over; worst place19020/X 440 fF (at most 300)
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_cfg_clock/X 16 (at most 8)
    FAIL  slack        28 of 36 items passed, 158 s
            fail setup/func/slow_1p08V_125C: -0.56117 ns, u_search/data_q[5] to u_search/g_lag[0].product_re[22]; 58 of 7596 endpoints miss, by 5.625 ns in all
            fail hold/func/fast_1p32V_m40C: -0.03084 ns, u_dac_sum/pair_high[0] to u_dac_sum/pair_high[14] SCD; 1 of 7543 endpoints
            fail hold/shift/slow_1p08V_125C: -0.40775 ns, u_rstgen.u_stop_sync.q to u_modem_if/g_fifo[3].u_fifo.memory[6][7] SCD; 2 of 4044 endpoints
            fail output_hold/shift/slow_1p08V_125C: -0.36535 ns, u_clkgen.adc_phase to adc_phase; 14 of 54 endpoints
    FAIL  clocks       15 of 19 items passed, 394 s
            fail slew/func/typ_1p20V_25C: 303.54 ps (at most 150), u_carrier_reset0/stage CLK; 10 of 3570 pins over
            fail port_skew/shift/slow_1p08V_125C/clk_dsp: 1.0119 ns (at most 0.6), u_dac_sum/pair_low[7] CLK at 3.757, mean 4.769
    FAIL  constrained  18 of 19 items passed, 394 s
            fail crossings/func: clk_dsp to clk_bb: no bound on the paths to u_modem_if/g_fifo[0].u_fifo.wr_binary[0] SCD, ...
    FAIL  exceptions   2 of 3 items passed, 395 s
            fail paths: 1 of 42 exceptions match no path in any mode: set_false_path at flow/cll_top.func.sdc:233
    PASS  ir           2 of 2 items passed, 418 s
    PASS  lvs          11 of 11 items passed, 534 s
    PASS  drc          3 of 3 items passed, 1800 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail cll_carrier: build/signoff/cll_carrier/report.json says OPEN [open: listed at the block's level]
    SIGNOFF FAIL cll_top (not signed off): 20 passed; failed: slack, clocks, electrical, constrained, exceptions; open: bench, coverage, mutants, gatesim, levels

Also passing: lock, design, size, placement, antenna, structure, equiv, macros,
parasitics, corners, routing, power, sdc, rtl, goals. Bench, coverage,
mutants and gatesim are open on the two listed bench runs, as at the carrier.
Figures (runs/signoff.csv): 33,725 cells at synthesis, cell area 596,613 um²,
wire length 2.76 m, power 162.8 mW with the four carriers at 31.87 mW each,
IR drop 0.153%.

The items that failed went on signoff/pending with their figures after this
run; a run of the five failing checks alone
(``--only slack,clocks,electrical,constrained,exceptions``, same build) gave::

    OPEN  electrical   5 of 19 items passed, 145 s
    OPEN  slack        28 of 36 items passed, 145 s
    OPEN  clocks       15 of 19 items passed, 234 s
    OPEN  constrained  18 of 19 items passed, 234 s
    OPEN  exceptions   2 of 3 items passed, 234 s

Diagnosis and next steps
------------------------

* Setup inside u_search: sign-off reads -0.561 ns where the flow's own
  extraction read -0.087 ns on the same path, so the ECO repaired against too
  little. The next ECO round reads sign-off's SPEF (slow and fast) and repairs
  with repair_design as well (slew, capacitance).
* The flow's hold repair uses the functional SDC only; the shift mode's scan
  links between clock trees and its output bounds need a pass of their own.
* The scan links between the asynchronous clocks carry false paths; sign-off
  wants set_max_delay -ignore_clock_latency bounds, and one of the four false
  paths matches nothing. Changing the SDC reruns the top from its scan stage.
* Flat clock checks (make clock-skew): insertion and the skew within each
  clock are met (4.462 ns and 0.574 ns at most, slow), but each carrier's
  three pins lie 0.197 to 0.396 ns apart (slow) against 0.15 ns, and the
  clk_dsp to clk_qtr crossing skew is 0.658 ns. The balancing step added each
  clock's mean tree delay inside the carrier from the carrier's view session
  (clk_half 1.151 ns against about 1.35 ns in the carrier's own sign-off), so
  it set the clk_half pins about 0.2 ns late. The pins themselves should be
  aligned.

