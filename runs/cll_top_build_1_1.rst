cll_top on the single-cycle carrier
===================================

The top's stages on the carrier of runs/cll_carrier_cancel_3.rst (final
database and its three timing views), with the RTL and flow of 685bac6
(cll_chan_seq with the fixes of findings C1 and C2, test_mode buffered at
placement). Every stage began from an empty top build.

Stages
------

================================== ================================================
stage                              result (slow corner)
================================== ================================================
floorplan                          cells 570,798 um2, SRAM 79,720 um2, band
                                   332.64 um at 52%, die 3,737.28 x 1,814.40 um
                                   (2.06:1), 20.16 um channels
placement                          -0.152 ns, u_carrier3/cancel_out[9] into
                                   u_cancel_sum/high_one[8]; 424 s
tree                               -0.534 ns before repair (the same path), met
                                   after; insertion 4.535 ns (clk_dsp), 4.561 ns
                                   (clk_half), 4.248 ns (clk_qtr); carrier pin
                                   windows 0.032 to 0.055 ns; 1,112 s
global route                       -1.004 ns after repair, no overflow
detailed route                     0 antenna violations, -0.620 ns on the route
                                   stage's estimate (28 endpoints, all from
                                   u_carrier3/cancel_out[9] into u_cancel_sum);
                                   3,375 s on 12 threads
ECO on sign-off's extraction       round 0 -0.213 ns (23 endpoints, 9 slew
                                   misses), round 1 -0.253 ns with no electrical
                                   or hold miss (kept), rounds 2 to 4 -0.341 ns;
                                   2,450 s on 12 threads
final stage (boundary repair)      round 0 flat -0.253 ns with 3 carrier pin
                                   windows over 0.15 ns, round 1 -0.377 ns (2
                                   over), round 2 -0.352 ns with every window
                                   and crossing met (kept), rounds 3 and 4
                                   -0.375 ns
================================== ================================================

Cause
-----

Two groups of paths miss after the ECO, both in one clk_dsp cycle:

* The exports sum: a carrier's cancel_out (3.05 ns from the carrier's clock
  pin through its view at the top's load, against 2.93 ns in release 1.0),
  the wire across the band (0.84 ns in one sg13g2_buf_16) and the two
  carry-save rows with the nine-bit adds of cll_cancel_sum into high_zero and
  high_one (3.4 ns). At the route stage this path arrived 0.75 ns later than
  in release 1.0's: 0.27 ns in the carrier's clock and clock-to-output, 0.18
  ns in the wire and 0.3 ns in the sum.
* The DAC summer: u_dac_sum's sample registers into dac_data through the
  four-word sum, rounding and saturation (-0.253 ns in the kept ECO round).

The paths from u_cancel_sum into the carriers' cancel_in keep only 0.05 ns,
so moving more of the sum behind its register does not help without a
change there too.

Sign-off and own checks
-----------------------

``signoff run signoff/cll_top.toml --record -j 12`` on this build::

    FAIL  slack        35 of 36 items passed, 199 s
            fail setup/func/slow_1p08V_125C: -0.35186 ns (at least 0), u_dac_sum.sample[18]$_DFF_PN0_/Q to u_dac_sum.dac_data[3]$_DFF_PN0_/D; 16 of 9490 endpoints miss, by 3.627 ns in all

    SIGNOFF FAIL cll_top (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

Every other item passes, DRC (2,858 s), LVS and routing included; the static
IR drop is 0.21% (VSS), and ``make ir-straps`` reads 0.303% in all against
3.0%. --record wrote the top's rows of runs/signoff.csv.

============================== ============================ ============================
mode and corner                setup (views / flat)         hold (views / flat)
============================== ============================ ============================
func slow                      -0.352 / -0.352 ns           +0.179 / +0.179 ns          
func typ                       +0.818 ns / not run          +0.107 ns / not run
func fast                      +1.093 / +0.983 ns           +0.055 / +0.017 ns (clk_dsp)
shift slow                     +3.982 / +3.987 ns           +0.179 / +0.179 ns
shift fast                     +4.819 / +4.819 ns           +0.055 / +0.055 ns
============================== ============================ ============================

``make clock-skew``: slow FAIL (insertion 4.550 ns clk_dsp, met; skew within
clk_dsp 0.634 ns; crossing skew 0.640 ns clk_qtr to clk_dsp and 0.618 ns
clk_qtr to clk_half, over 0.6 ns; carrier pin windows 0.034 to 0.105 ns),
fast PASS. ``make scan-sim`` PASS, ``make utilization`` PASS (top band 66.8%
final).

Not run on this build: the top's detailed timing paths per mode and corner
beyond the ECO's round figures, and any fix. What the next build needs is
in the README (Closed and open).
