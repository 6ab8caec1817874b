Channel-switch collisions C1 and C2 in cll_chan_seq
===================================================

Collision findings C1 and C2 (Design review, Collision cases) were open at
release 1.0. We added a bench test for each, saw both fail on the 1.0 RTL
(e75391d), changed cll_chan_seq at 2022b56 (C1) and 821a901 (C2), and added the
tests to the sign-off runs at 150717c. The bench lines below come from
Verilator builds of the sign-off bench (tb/cll_top_tb.sv at 878a7f0) and from
signoff 1.6d.

C1: second switch at the end of a capture
-----------------------------------------

After cap_start the capture step waited for cap_done to read low and then
queued the carrier on the next cap_done high. A second SWITCH_c does not stop
the running capture, and when that capture ended on the edge that issued the
new cap_start or on the edge after, its done rose after the step had already
seen cap_done low. The carrier was queued while its new capture ran, and the
search's first lags read srch_data that the capture had frozen.

The capture step now counts three edges after cap_start on the carrier's
countdown and reads cap_done only from the fourth edge on. By then the carrier
has registered cap_start, restarted the capture and registered its cleared
done, so cap_done belongs to the new capture. After a normal capture the
carrier is queued on the same edge as before, and RETRAIN is unchanged.

test=capture_end places both SWITCH_1 writes on chosen clk_qtr edges (L0 = 10)
and runs the second one 100, 300, 430 to 445, 524, 525 and 700 clk_qtr cycles
after the first capture took its first word. Each trial reads SWITCH_1 and
then CAR_STATUS_1 until the search runs, and fails on a state of QUEUED or
SEARCH followed by capture busy. The trials at 300, 437 and 438 let the search
finish and check the write-back. On the 1.0 RTL::

    BENCH FAIL: 645363.0 ns second switch of carrier 1 437 clk_qtr cycles after the first capture started: SWITCH_1 0x0d4d (state 6) with CAR_STATUS_1 0x04, the carrier is queued or searched while its capture runs
    BENCH FAIL: 1026723.0 ns switch of carrier 1 to channel 333: K 172/1024 against the plant's 128.0 (3% allowed)
    BENCH FAIL: 1028043.0 ns switch of carrier 1 to channel 333: trained lag 0, the plant gives 16 (1 allowed)
    BENCH FAIL: 1028043.0 ns second switch of carrier 1 437 clk_qtr cycles after the first capture started: phase 3661 written back, the plant gives 33718 (546 LSB allowed)
    BENCH FAIL: 1043823.0 ns second switch of carrier 1 438 clk_qtr cycles after the first capture started: SWITCH_1 0x0d4e (state 6) with CAR_STATUS_1 0x04, the carrier is queued or searched while its capture runs
    BENCH FAIL: 1426483.0 ns switch of carrier 1 to channel 334: trained lag 0, the plant gives 16 (1 allowed)
    BENCH FAIL: 8 checks failed in test capture_end

No other delay failed. In the sign-off run after the fix (test=switch_cancel,
capture_end at 150717c) every trial reads::

    second switch of carrier 1 437 clk_qtr cycles after the first capture started: 28 reads in CAPTURE and 0 in QUEUED or SEARCH with the capture running
    second switch of carrier 1 438 clk_qtr cycles after the first capture started: 28 reads in CAPTURE and 0 in QUEUED or SEARCH with the capture running
    BENCH PASS

The stale data does not always give a wrong result. In the 1.0 run of
test=switch_cancel,capture_end the trial at 438 wrote back a correct entry,
and only the state check failed there. The state check is therefore the one
that the test relies on.

C2: apply behind setups
-----------------------

The engine served the lowest carrier number first among setups, applies and
retries, and ran each job to its end. An apply that fell due while a lower
carrier's setup ran, or just as one became ready, waited up to 19 clk_qtr
cycles per setup, and retraining, which has 25 clk_half cycles of margin,
went past 32,768/SEARCH_LAGS + 128.

The engine now takes a carrier in APPLY before any setup or retry. A setup
that has not begun its LOAD burst when an apply falls due is dropped like a
cancelled one, its carrier stays in READ, and the setup starts again from its
table read after the apply. An apply can then wait only for the rest of a LOAD
burst. By the engine's edge counts the sequencer's table accesses stay at
least three edges apart, which the host's wait of one cycle at the table
needs. No test checks that directly.

test=apply_wait lets carrier 3 train alone, which gives the edge at which its
search ends, and then switches carrier 0 with its access edge at given offsets
from that edge (carriers 0, 1 and 2 in the last trial), with a DSP reset
between trials. +every runs every offset from -21 to +1, which we ran by hand
and which is not a sign-off run.

=============================================== ============ ============
carrier 3's RETRAIN (clk_half cycles, bound     1.0 RTL      after the
32,896)                                                      fix (821a901)
=============================================== ============ ============
carrier 3 alone                                 32,871       32,871
setup of carrier 0 at +1                        32,871       32,871
setup of carrier 0 at 0                         32,909       32,871
setup of carrier 0 at -1                        32,907       32,873
setup of carrier 0 at -6                        32,897       32,873
setup of carrier 0 at -10                       32,889       32,873
setup of carrier 0 at -11                       32,887       32,887
setup of carrier 0 at -12 to -18                32,885 to    32,885 to
                                                32,873       32,873
setups of carriers 0, 1 and 2 at -34, -16, +2   32,917       32,879
worst over -21 to +1 (+every)                   32,909       32,887
=============================================== ============ ============

The worst case after the fix is a setup whose LOAD burst begins on the edge at
which the search ends (offset -11), 16 clk_half cycles over the free engine
and 9 within the bound. Failing lines on the 1.0 RTL::

    BENCH FAIL: 807143.0 ns setup of carrier 0 at 0 clk_qtr edges from the end of carrier 3's search: retraining took 32909 clk_half cycles, at most 32896 allowed
    BENCH FAIL: 1210363.0 ns setup of carrier 0 at -1 clk_qtr edges from the end of carrier 3's search: retraining took 32907 clk_half cycles, at most 32896 allowed
    BENCH FAIL: 1613463.0 ns setup of carrier 0 at -6 clk_qtr edges from the end of carrier 3's search: retraining took 32897 clk_half cycles, at most 32896 allowed
    BENCH FAIL: 2420143.0 ns setups of carriers 0, 1 and 2 across the end of carrier 3's search: retraining took 32917 clk_half cycles, at most 32896 allowed

On the RTL of the C1 fix alone (2022b56) test=apply_wait still failed in the
same four trials, and test=capture_end and test=switch_cancel passed.

Sign-off runs
-------------

The sign-off takes twelve runs at most, so the new tests run after
test=switch_cancel and test=switch in their runs. Each later test of a run
starts from a reset of all three domains and has its own watchdog.

============================================ ================ ================
``signoff --only lock,design,bench``         1.0 (e75391d)    150717c
============================================ ================ ================
top bench                                    17 of 17, 49 s   17 of 17, 55 s
carrier bench                                not run here     17 of 17, 52 s
test=switch,apply_wait (top)                 6.8 s alone      11.6 s
test=switch_cancel,capture_end (top)         4.7 s alone      9.2 s
bench_retrain_cycles                         32,871           32,871
============================================ ================ ================

Both levels already ran over the 40 s that the sign-off asks for all runs
together, and now run 6 s longer.

Coverage and mutants
--------------------

``signoff run signoff/cll_top.toml --only lock,design,bench,coverage,mutants
-j 4`` at 150717c, against the figures of release 1.0 (c1844c9):

=========================== ===================== =====================
top                         1.0                   150717c
=========================== ===================== =====================
lines                       99.504%               99.505% (2,212 of 2,223)
branches                    99.346%               99.348% (914 of 920)
mutants, all                29 of 30              29 of 30
mutants, control logic      19 of 20              19 of 20
survivors                   24, 109               24, 108
=========================== ===================== =====================

Survivor 108 is the capture's feedback-write lag test stuck at 1 (in
u_carrier3), the change that the README gives for survivor 109 of 1.0, and
24 is unchanged.
Eleven lines and six branches stay uncovered, as many as the 1.0 figures
give. The one in cll_chan_seq is the wait of C_WAIT_SRAM while the search
reads the carrier. We did not compare the lists with the 1.0 report. One
mutant of cll_top (15, a bit of the gain estimate's carrier select) is caught
by test=switch_cancel,capture_end.

Not checked
-----------

* The two non-vacuity checks of the new tests (a trial that never saw the
  capture running, a sweep that never delayed the apply) were not seen to
  fail on a bad input.
* Gate-level runs and the carrier's coverage and mutants (1.0: 99.66%
  lines, 99.59% branches, 28 of 30 and 17 of 20) were not run for these
  commits. make four-state and make probes (table_reset, resets and
  adjacent, 0 timing failures) passed at 150717c.
* The README still lists C1 and C2 as open and was not changed with these
  commits.
* The write timing of the new tests assumes that a request edge in the
  clk_qtr cycle that begins at edge m gives access edge m + 3, as in the RTL
  of the control port. A netlist with other synchronizer timing would move
  every trial by the same number of edges.
