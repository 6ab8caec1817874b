cll_top late changes 1: lag kept, search timing, DSP reset synchronizer
=======================================================================

RTL of commit c0121ba against the frozen RTL of 9d43c6d. Nothing was
synthesized or laid out at the top level for this record, so the top's slack,
crossings and gate-level runs still describe the old RTL.

Lag kept on a flat score
------------------------

Bench run test=envelope_lag failed because a constant-phase reference gives
normalized scores that differ by 2e-4 over the 64 lags, so the best lag was
arbitrary and went into the table (run of 9d43c6d)::

    fail run/test=envelope_lag: BENCH FAIL: 399363.0 ns envelope rising 10%,
      first switch: lag 17 written back, the plant gives 16 (j* 1 from L0 16)

The search now keeps the lowest score too and applies the best lag only when
its score exceeds four times the lowest. ``make model`` gives a ratio of 100
or more for the wideband trainings and 1.00000 to 1.0017 for the tone, the
rising tone and the four constant-phase captures, all of which now keep the
lag with the angle within 4 LSB. After the change::

    envelope rising 10%, first switch: j* 0, lag 16 written back from 16, phase 42269 against the plant's 42271
    check passed: envelope rising 10%, first switch: RESULT_2 0xc00081f5, valid bit expected

``make tables`` changed only tests/cases/model_envelope_result.hex (the
rising tone now keeps its lag, j* 0).

Search timing
-------------

The top's sign-off read -0.561 ns on clk_half from u_search data_q[5] to
g_lag[0].product_re[22] (Booth rows, carry-save tree and a 34-bit carry chain
in one cycle), and down to -0.17 ns from the score unit's step counter to its
best-lag registers (step-indexed bit select, 86-bit adder, sign test and the
enables of 108 registers in one cycle). The tree's sum and carry words are now
registered before the final adder. In the score unit the multipliers are
shift registers, the addend is selected a cycle ahead and each decision reads
the registered result.

u_search was synthesized alone with scripts/search_synth.tcl (Yosys
read_slang, Kogge-Stone carry trees, ABC on the slow 1.08 V 125 C Liberty,
``stat -liberty``) and timed with scripts/search_timing.tcl (OpenROAD,
repair_design only, 11.574 ns, no placement, ideal clock, no uncertainty).
The timing is an estimate: the flow maps adders differently, and the old
score path reads -7.87 ns here against -0.17 ns at sign-off.

========================================= =============== ===============
figure                                    9d43c6d         c0121ba
========================================= =============== ===============
cells                                     12,357          14,801
flip-flops                                840             1,380
area                                      158,210 um2     201,977 um2
worst register path                       19.19 ns        10.25 ns
worst path into the products              10.96 ns        6.98 ns
worst path in the score unit              19.19 ns        10.25 ns
========================================= =============== ===============

Before, the worst path ran from best_square[0] through the 86-bit adder and
the sign test into the enable of best_energy[0]. After, it runs from
best_square[2] through a 60-bit negation into term_b[59], with 1.12 ns of
slack, and the adder step alone is shorter. With the stock adder map the
counts are 11,835 and 13,847 cells. The
growth holds both the lag-kept logic (lowest score, peak test, angle at lag 0)
and the pipeline registers, which were not counted apart.

RETRAIN in test=workload went from 32,807 to 32,871 clk_half cycles against
the bound of 32,896, so the search goal reads (32,871 - 128) / 64 = 511.6
clk_half cycles per lag against 512. With SEARCH_LAGS = 2 the score unit
would end about 64 cycles beyond the bound. That build value is not used.

DSP reset synchronizer
----------------------

cll_rstgen now has one cll_reset_sync with two stages where it had two
one-stage synchronizers in series, and the crossing entry has scheme reset.
The divider counter loads 1 while cleared and a register of the clear holds
both gates open, so the release stays at e5 and the divided clocks give one
more pulse at e2 while every DSP register is in reset.

A one-off Verilator comparison (not committed) ran the reset generator and
divider of 9d43c6d beside the new ones through 3,001 resets of 69.5 to 206 ns
at random phases, with runs of 100 to 306 ns between them::

    releases 3001, mismatches 0, short pulses 0, divided edges that differ inside the reset pattern 3001

A version whose counter loads 0 failed the same comparison (277,097
mismatches). Resets shorter than the 12-cycle minimum, or a reset within
about 100 ns of a release, were not compared, because the old chain then
cleared the control group without the table stop and the two differ by
design.

Bench runs
----------

``signoff run signoff/cll_top.toml --only lock,design,bench --out build/so_bench``
ended SIGNOFF PARTIAL with bench OPEN, 16 of 17 items passed:

============== =========== =============
run            9d43c6d     c0121ba
============== =========== =============
workload       pass        pass
switch         pass        pass
adjacent       fail        fail (listed)
regs           pass        pass
resets         pass        pass
cfg_reset      pass        pass
modem          pass        pass
fullscale      pass        pass
switch_cancel  pass        pass
envelope_lag   fail        pass
table_reset    pass        pass
silent_switch  pass        pass
============== =========== =============

Coverage and mutants
--------------------

Sign-off measures neither while test=adjacent fails. A copy of b5933f5 whose
design.json leaves that run out, with the two pending rows removed, gave::

    PASS  coverage     3 of 3 items passed, 150 s   (lines 99.842 %, branches 99.146 %)
    PASS  mutants      2 of 2 items passed, 898 s   (27 of 30 caught, control 18 of 20)

Every line of the new search and reset logic was reached. One survivor is in the
new logic: u_clkgen.clearing stuck at 0 in enable_half, which stops clk_half
while the divider clear holds and shows at no port. The probe build
(``make probes``) now checks the reset pattern of both divided clocks and
fails with that mutant planted. The other survivors (the CORDIC done flag
into u_search.snap_theta, a clock mux input of u_modem_if, the underflow
counter's saturation test, the capture's feedback-write lag test) lie in code
that the late changes did not touch, and have no better test yet.

Not run
-------

* The top was not synthesized or laid out again, so slack, crossings and
  gatesim were not run on the new RTL. The crossing check's verdict on the
  new reset entry is therefore open.
* The carrier's configuration runs the same bench through the top:
  ``signoff run signoff/cll_carrier.toml --only lock,design,bench --out
  build/so_bench_carrier`` gave bench OPEN, 16 of 17 items passed, only
  test=adjacent failing (listed).
