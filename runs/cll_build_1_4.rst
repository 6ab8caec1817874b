Build of release 1.4: the write-back search
===========================================

This build lays out the neighbour projection in its write-back form at both levels. The search of
the full form (run record Trainings beside trained neighbours at any spacing) took 44,653 top cells
against the bar of 42,000; this one takes 40,927. Four faults were mended or measured on the way,
each with a bench test.

Write-back form
---------------

After the solve the search writes ``sat16(ref - T)`` back into the carrier's reference SRAM, three
clk_half cycles a window word, and the lag periods (464 cycles) read the projected words for the
window and the reference energy alike (datapath chapter, Neighbour projection). The carrier gains
two ports, srch_wr and srch_wdata, a clk_half port register for each, and a write mux in front of
the reference SRAM's data inputs; its 272 pins end at x 312.00 um. The form was kept outside the
build at release 1.3 (``runs/search_writeback.patch``, which applies to 229d42e and is not part of
the build or CI) and is now the RTL of this tree.

Cell savings that change no result were made in the same change. The search vectors match before
and after, and each module's own count fell (top synthesis on the placed carrier's views,
``signoff run --only size`` for the top):

================================ ======== ========
module                           before   after
================================ ======== ========
u_search without its solver      20,539   20,004
u_cordic                         2,083    1,987
u_gain_estimate                  2,007    1,724
top, sign-off count              41,939   40,927
================================ ======== ========

The CORDIC forms each update with one adder and a carry in; the gain estimate's multiply and
divide steps share one adder; one subtractor and one negator serve the score unit's three
comparisons; the solver's subtraction goes into the accumulators' carry in; E_ref is 40 bits (448
terms below 2^31 each), the product sums 33 bits (two products of at most 2^30), the validity
comparison 68 bits (G F(best) below 2^56), and the feedback address takes one 9-bit adder. Other
modules moved by up to 135 cells between runs with unchanged RTL.

A cancel in the solve (fault 1)
-------------------------------

A SWITCH write cancels its carrier's search at once, and the engine starts the next queued search
when it is free. The solver left S_OPERATE and S_DIVIDE only by finishing its steps, so a search
cancelled in the solve kept issuing operations into the next search's first prologue pass, and
solver or write-back products still in the trees (up to three cycles) could land in the next
search's accumulators. The solver now returns to idle whenever run falls, and those products keep
the engine busy (search_active) until they have drained.

The search unit's bench (``make search-vectors``) now also cancels a projected search of another
carrier at twelve steps and runs the projected case behind it, comparing every lag's S and F and
the result with the model word for word:

================================== =========================== =====================
cancel point                       without the mend            with it
================================== =========================== =====================
prologue passes 0, 1 and 2         match                       match
solve: step 1, a division, step 12 66, 66 and 65 mismatches    match
write-back (word 100)              31 mismatches               match
write-back drain                   match                       match
lag periods -32, 0 and 31          match                       match
score tail (validity test)         match                       match
================================== =========================== =====================

test=cancel_steps in the top bench does the same through the ports: carrier 0 trains on channel
100, carrier 1 on channel 300 is queued behind it, and a second SWITCH_0 lands in one of nine
steps; carrier 1 and then carrier 0 must train within the bounds.

K in test=switch_cancel
-----------------------

The test trained carrier 0 with CANCEL clear beside carrier 1, closed 6.5 MHz away, and its K check
passed or failed with the capture's timing (run record Trainings beside trained neighbours at any
spacing, K in test=switch_cancel). The host rule now keeps CANCEL[2] set on every carrier whenever a
carrier may train beside a closed one (interface, Channel switch), and the test sets CANCEL 4 on
both carriers. Carrier 1's signal then meets a reference with no content at its frequency. On this
RTL its trainings read K 127 to 129.

Narrowband trainings one channel apart (fault 3)
------------------------------------------------

A 3.1 kHz phasor trained beside three closed carriers on adjacent channels keeps its lag and writes
back L0, but on the middle carriers its phase and K often miss. Measured in the model
(``model/narrowband_study.py``, the capture words of 24 seeds for each carrier of 240 to 243):

- The tones at 25 kHz on both sides nearly span a phasor that turns by 0.03 cycle over the window,
  so the written words keep 1.1% (carrier 1) and 0.9% (carrier 2) of the reference energy, against
  6.8% and 10.4% for the edge carriers. The Gram pivots of carrier 1 are 18,961 and 3,418.
- The fit's error correlates with the whole reference, not with what is left, so every floor of
  the fixed-point fit is amplified about a hundred times. Carrier 1's rms phase error over 12 seeds
  was 105 LSB with an exact fit, 196 with floored R, 265 with the fixed-point solver and 431 with
  the floored write-back as first built.
- With the lag kept every lag has about the same magnitude, and K comes from the best-scoring lag,
  the largest of 64 noisy magnitudes, so it reads high. With an exact fit carrier 1 still missed K
  in 7 and carrier 2 in 14 of 24 seeds; K taken at lag 0 left 2 and 4.

R now takes the window sum >> 20 and T the tone sum >> 15 (were 21 and 14), which halves the floors'
share at no cost in cells. On the same captures:

=============================== ============= ============= ============ ============
form                            carrier 1     carrier 2     phase > 546  K range
                                beyond bounds beyond bounds of 48
=============================== ============= ============= ============ ============
>> 21, >> 14 (first build)      19 of 24      17 of 24      9            123 to 145
>> 20, >> 15 (this build)       15 of 24      12 of 24      3            126 to 143
=============================== ============= ============= ============ ============

The edge carriers stayed within the bounds in all 48. Rounding the write-back took every phase
within 546 LSB but left the K bias; diagonal loading and scaled weights broke the orthogonality of
the written words and biased K by up to five times; a pivot floor of 6,400 pushed a wideband
retraining one channel apart out of the K bound. None is in the RTL. Taking K at lag 0 when the
lag is kept and rounding the write-back would cost a 32-bit register and two carry-ins, and the
model's exact fit still leaves 6 of 48 beyond the K bound, so the fault stays open.

test=narrow_adjacent trains each of four carriers on 207 to 210 (CANCEL 6) on the phasor, twice,
with the closed carriers restored to the plant's values after each training. It runs outside the
sign-off as a listed miss. On this RTL all eight trainings ended valid with the lag kept and L0
written back; carrier 1 wrote K 135 twice, carrier 2 K 135 and 141 and once a phase 650 LSB off,
and the edge carriers met every check (5 checks failed).

Low channels after the reset and modem tests (fault 4)
------------------------------------------------------

test=low_channels failed when it followed test=resets or test=modem in one run. Both tests set the
bench's ``distinct`` flag, which makes every carrier's stream the decoder's large random words, and
only test=adjacent's closing step cleared it; test=cfg_reset never set it. adjacent_closed, which
sets up every stream for the closed-carrier plans, now clears it. The sign-off runs test=resets
followed by test=low_channels, and test=cfg_reset alone. On this RTL:

::

    resets,low_channels: 10 trainings, rms phase error 128.6 LSB, worst +363 LSB, 0 beyond 546 LSB
    modem,low_channels:  10 trainings, rms phase error 179.0 LSB, worst -411 LSB, 0 beyond 546 LSB

The bench's random state is shared across the tests of a run, so the trainings differ with the
order.

Narrowband test (fault 5, fault 3 mended)
-----------------------------------------

The customer's report on the RTL of 604dc1c trained a 3.1 kHz phasor of 1,500 on one carrier of
four adjacent ones (channels n to n + 3, n within 200 to 300, CANCEL 6, the others closed with
the plant's values): 31 of 42 runs missed, every miss valid with K 132 to 184, four with a lag
applied 9 to 13 off. The tones at 25 to 75 kHz span about 99% of such a reference, so the scores
rest on the fit's rounding and K is taken at the best of 64 nearly equal lags. No change of the
fit's arithmetic met the bounds (fault 3 above), so the search now tests for the case before it
solves: three operations on the correlation trees form ``P``, the sum of ``|R_s|^2``, and when
``(P << 6) >= E_raw`` (the single fits take 4/7 of the window's energy; ``E_raw`` is the lag
energy of the last prologue pass) no tone is used (datapath chapter, Narrowband test). Such a
training then rests on the closed carriers' cancellation.

``python3 model/narrowband_study.py --seeds 24 --jobs 3 --spread`` on the model of d2f8b53 (24
trainings a carrier, first channel drawn from 200 to 300; the same study with ``--spacing 8`` and
with ``--wideband --seeds 100``):

=============================== ===================== ===================== ==================
case                            without the test      with it               (P << 6) / E_raw
=============================== ===================== ===================== ==================
phasor, one channel apart       64 of 96 beyond the   0 of 96, worst 59     1.92 to 3.48
                                bounds, K 129 to 151  LSB, K 127 to 128
phasor, 8 channels apart        0 of 96               the same trainings    0.003 to 0.010
words within 900, one channel   0 of 400              0 of 400              median 0.18 to
apart                                                                       0.19, 1 of 400 at
                                                                            1.09 (unprojected)
=============================== ===================== ===================== ==================

With a first threshold of ``(P << 9) >= 7 E_raw`` (before the low-pass below) 2 of the 400
wideband trainings crossed it (1.07 and 1.24) and both still met the bounds; the one-term compare
moved it to 8/7 of that. A probe outside the repository, on the model with the first threshold
and without the low-pass, set the three neighbours one K step and 60 LSB off the plant's values,
with random signs: 22 of 24 narrowband trainings one channel apart then missed with the test and
18 of 24 without it (worst +2,049 LSB, K 105 to 138). Over 10.4 us a
neighbour's residual 25 kHz away can't be told from a narrowband reference, so the bounds hold only
beside neighbours that keep the plant's values; this is listed in the README.

test=narrow_adjacent now runs in the sign-off (with test=regs and test=narrow_cancel): two plans,
207 to 210 and 254 to 257, each from its own reset, each carrier trained once a plan on the phasor
from 200 clk_dsp cycles before its SWITCH write, against valid, lag kept, L0 written back, 546 LSB
and K 125 to 131. On the RTL of fc604f4 it fails (``signoff run --only lock,design,bench``)::

    switch of carrier 1 to channel 208: K 137/1024 against the plant's 128.0 (3% allowed)
    switch of carrier 2 to channel 209: K 140/1024 against the plant's 128.0 (3% allowed)
    training of carrier 2 ... on channels 207 to 210: phase 6888 written back, 818 LSB from the plant's 6070
    switch of carrier 0 to channel 254: K 132/1024 against the plant's 128.0 (3% allowed)
    narrowband trainings one channel apart: 8, K 129 to 140, 5 with a failed check

On the mended RTL (d2f8b53 with this bench) the run passes::

    narrowband trainings one channel apart: 8, K 127 to 129, 0 with a failed check

with every training valid, L0 kept and written back, and its phase 1 to 46 LSB from the plant's.
test=narrow_cancel in the same run: 20 LSB, K 128. The twelve runs took 249 s in all (25.961 s for
this one).

Search low-pass (fault 6)
-------------------------

The customer's report: on channels 0 to 3 (channel 0 at 15.2 MHz) a training now and then applied
a lag 2 off, 6 of 60 runs of ten. In the model (captures of 600 trainings of carrier 1 on channels
0 to 3, 60 seeds, and 300 on channels 200 to 300), 92% to 98% of a failing capture's feedback lies
above 5 MHz, peaking at 12.69 to 12.75 MHz: the three closed carriers' mixing images (about 250,
300 and 170 LSB against the trainee's 90 rms), which the decimator passes 19.5 dB down at this IF.
The reference window holds 0.13% to 0.38% of its energy there (the interpolator passes 12.8 MHz
at -63 dB), but its plain window leaks -22 to -30 dB of its energy onto the image frequency
(-44 to -53 dB under a Hann window), and the image put a ripple of 2% to 3% on ``|acc(j)|`` every
3.4 lags. Taking the image out of the sums alone put all six failing trainings within 1.

Re-scoring the same 600 captures (scripts outside the repository, the model's search with a filter
in place; "both" filters the written-back reference and the feedback alike):

=================== ============= ================ =================== =====================
filter              lags 2 off    phase rms, worst K mean              lags 15 / 16 / 17
=================== ============= ================ =================== =====================
none                6             154, 601 LSB     128.37              139 / 282 / 173 (*)
[1, 0, 1]/2, fb     0             81, 454          126.84 (-0.90%)     54 / 495 / 51
[1, 0, 1]/2, both   0             75, 382          127.73 (-0.21%)     43 / 510 / 47
[3, 2, 3]/8, fb     0             41, 365          127.03 (-0.76%)     9 / 585 / 6
[3, 2, 3]/8, both   0             38, 331          127.71 (-0.23%)     10 / 587 / 3
=================== ============= ================ =================== =====================

(*) and three each at 14 and 18. The reference alone filtered did not help (7 to 9 lags off): it
leaves the window's leakage as it is. [3, 2, 3]/8 on both streams with their own adders took the
search from 260,060 to 289,935 um2 in ``scripts/search_synth.tcl`` and the top's band to 95 rows,
over the die goal; [1, 0, 1]/2 with one delay line and one adder a rail, shared by the write-back
and the lag periods, took it to 273,432 um2 (top synthesis 45,392 cells, band 93 rows).

test=low_channels now checks the lag within 1 and K in every training and starts from a reset at a
fixed phase of the three clocks with seed 17, so it repeats one sequence whatever runs before it.
On the RTL of fc604f4::

    switch of carrier 1 to channel 1: trained lag 18, the plant gives 16 (1 allowed)
    trainings of carrier 1 ...: lags 15 to 18, 1 more than 1 from the plant's 16

On the mended RTL the run passes::

    trainings of carrier 1 ... from seed 17: 10, rms phase error 24.6 LSB, worst -47 LSB, 0 beyond 546 LSB
    trainings of carrier 1 ...: lags 16 to 16, 0 more than 1 from the plant's 16

Longer runs of the mended RTL (the sign-off's bench binary of d2f8b53, ``+trainings=N``):

::

    resets,low_channels +trainings=160: 160 trainings, rms 80.4 LSB, worst -375 LSB, 0 beyond 546 LSB;
        lags 14 (1), 15 (14), 16 (135), 17 (10); K 127 to 129; one check failed:
        switch of carrier 1 to channel 1: trained lag 14, the plant gives 16 (1 allowed)
    adjacent +trainings=200: worst phase 657 LSB, 1 beyond 546 LSB; lags 15 to 17; K 122 to 136,
        5 beyond 3% (122, 124, 124, 133, 136); 6 checks failed
    spacing +trainings=64: 64 a plan, worst 132 LSB (40 channels apart) and 144 LSB (8 apart),
        lag 16, K 126 to 130, 0 checks failed

One training in 160 on channels 0 to 3 still applies a lag 2 off, and retrainings in turn one
channel apart drift out of the K bound now and then over 200 trainings (release 1.3's RTL: K 125 to
130 over 200); both are listed in the README.

Layout of this build (unfinished)
---------------------------------

Both levels were laid out from the RTL of 604dc1c with the flow of 8cfa7d1 (the top band at 55%).
``make signoff`` on 2d5e4c2 had put the top's die at 3,748.80 x 1,852.20 um = 6,943,547 um2, over
the goal of 6,888,000 um2: the carrier is 919.68 x 1,470.42 um with the write-back ports, and at
52% the top's 636,620 um2 of cells and 79,720 um2 of SRAM took a band of 97 rows. At 55% the band
has 92 rows (347.76 um), the die 3,748.80 x 1,833.30 um = 6,872,697 um2, and the channel table's
pins face 142.4 um of rows.

The same run found 12 synchronizer crossings without an entry: in this RTL's synthesis bits 1 to 3
of each stall counter's Gray register keep only the name of their output net,
``u_modem_if.g_stall[c].g_sync[i].u_sync.d``, not ``g_stall[c].gray``. The synchroniser entry
lists that name too. ``signoff run`` of the top's configuration with the tree stage's database in
place of the final one, ``--only crossings`` (a scratch copy of the configuration, not kept)::

    PASS  crossings    12 of 12 items passed, 58 s

The final database was not reached in this session, so the crossings on the final netlist, the die
goal in the sign-off and the top's record were not judged again.

Carrier (``make carrier-final carrier-abstract``, 4 threads, route and ECO on 8):

====================== ====================================================================
stage                  slow corner
====================== ====================================================================
floorplan              cells 556,404 um2, SRAMs 159,440 um2, die 919.68 x 1,470.42 um
placement              -1.625 ns before repair, -0.007 ns after
tree stage             -0.238 ns before repair, -0.016 ns after
global route           -1.150 ns before repair, -0.247 ns after (clk_qtr, u_cancel/feedback_i
                       into u_interp4's first stage)
detailed route         -0.280 ns in the stage's own report (rst_n recovery into u_ref_interp)
ECO                    round 0 func slow setup -0.150 ns, fast hold -0.143 ns (14 endpoints);
                       rounds 1 to 4 one or two hold endpoints each (-0.159 to -0.016 ns);
                       round 5 met every mode and corner
====================== ====================================================================

Top (``make top-final``, 4 threads, route, ECO and final stage on 12):

====================== ====================================================================
stage                  slow corner
====================== ====================================================================
floorplan              band 347.76 um (92 rows), die 3,748.80 x 1,833.30 um = 6,872,697 um2
placement              -0.250 ns before repair, -0.021 ns after (hold -0.468 ns before the
                       tree)
tree stage             -0.472 ns before repair, -0.127 ns after (u_carrier3/cancel_out[8] into
                       u_cancel_sum's high_one register)
global route           no overflow (Metal2 56.1%, Metal3 61.8%); -0.989 ns before repair,
                       -0.453 ns after: 253 recovery endpoints of the control release
                       (u_rstgen.release_q into the search's registers' resets, group
                       asynchronous) and 15 clk_dsp endpoints from the carriers' cancel_out
                       into u_cancel_sum (-0.447 ns)
detailed route         12 threads; violations by iteration 40,840, 12,980, 12,185, 1,044,
                       534, 360, 206, 155, 136, 100, 73, 56, 56, ..., 15 and 15 (iterations
                       14 and 15, Metal2 spacing and shorts most of them), 1 h 50 min in;
                       not finished when this session's runs ended
====================== ====================================================================

The top's detailed route converges more slowly than release 1.3's (1,920 s to 0 violations at a
band of 355.32 um); its Metal2 took 56.1% at global route. The top's ECO, final stage, sign-off
and own checks on this RTL are not run, and ``make signoff`` fails at the top's record until they
are.

Layout of the mended RTL
------------------------

The search mends of d2f8b53 change the top only; the carrier's RTL, layout, views and sign-off are
those of 604dc1c below. ``make top-final`` from the floorplan on (4 threads, route, ECO and final
stage on 12), flow of 8cfa7d1:

====================== ====================================================================
stage                  slow corner
====================== ====================================================================
synthesis              45,392 cells (u_search 22,208); ``signoff run --only size`` 41,686 of a
                       bar of 42,000
floorplan              cells 649,933 um2, SRAM 79,720 um2, band 351.54 um (93 rows), die
                       3,748.80 x 1,837.08 um = 6,886,866 um2 (goal 6,888,000)
placement              -0.658 ns before repair, -0.226 ns after (u_carrier2/cancel_out into
                       u_cancel_sum); hold -0.437 ns before the tree
tree stage             -0.550 ns before repair, -0.660 ns after (u_carrier3/cancel_out[11]
                       into u_cancel_sum's high_one register)
global route           no overflow (Metal2 56.4%, Metal3 61.9%); -1.205 ns before repair,
                       -0.700 ns after (u_carrier0/cancel_out into u_cancel_sum, 22 clk_dsp
                       endpoints)
detailed route         violations by iteration 42,723, 13,467, 12,558, 605, 95, 10, 1, 1, 0
                       (iteration 8); routed antenna repair found 22 nets, and the incremental
                       route went 1,551, 517, 443, 8, 0; 4,479 s in all on 12 threads
ECO                    extracted, func slow setup by round: -0.354, -0.493, -0.280, -0.276,
                       -0.286, -0.286 ns (10 to 16 endpoints, all carriers' cancel_out into
                       u_cancel_sum); fast corner and shift met in every round; round 3 kept
final stage            first run stopped in the boundary repair: repair_timing with buffering
                       on the routed database, RSZ-0074 (a global route of u_cancel_sum's
                       nets missing a pin); boundary.tcl now sizes only when buffering stops
                       (as the ECO does), and the second run passed round 0 with it; it had
                       not finished when this session's runs ended
====================== ====================================================================

The failing paths start at a carrier's cancel_out (3.45 ns clock to output in the carrier's slow
view), cross about 0.35 pF of wire from the carrier's edge into the band and pass u_cancel_sum's
carry-select rows (about 3 ns). Release 1.3's build met them after its ECO; here the band has one
row more and repair_timing found no further move after round 2. The detailed route converged in
iteration 8, where the 92-row band of the earlier RTL stood at 15 violations after 15 iterations.

Carrier sign-off
----------------

``signoff run signoff/cll_carrier.toml --record -j 4`` on this build (3 h 10 min, beside the top's
flow)::

    SIGNOFF PASS cll_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    note: survivor 6 (all): rtl/cll_nco.sv:23: u_transmit_nco.clear_high is never reset
    note: survivor 9 (all): rtl/cll_decim2.sv:15: u_decim2.delay_i is never reset
    note: survivor 98 (control): rtl/cll_cancel.sv:370: 'dsp_phase == 2'd1' stuck at 1 as the
      condition of 'cancel_out <= export_on ? rotation_result(...) : 16'd0;'
    note: survivor 108 (control): rtl/cll_carrier.sv:71: write_port is never reset

====================================== ===============================================
figure                                 this build
====================================== ===============================================
func setup, slow / typ / fast          +0.035 / +0.952 / +1.382 ns
func hold, slow / typ / fast           +0.149 / +0.088 / +0.048 ns
shift setup slow, hold fast            +1.742 / +0.048 ns
cells (size check), synthesis          38,859 (bar 51,000), 40,998
die                                    919.68 x 1,470.42 um, 1,352,327 um2
power, IR                              45.61 mW, 0.104%
coverage, mutants                      lines 100%, branches 100%; 28 of 30, 18 of 20
====================================== ===============================================

The run wrote its 24 figures to runs/signoff.csv; they equal those of an earlier sign-off run of
the same carrier build, byte for byte.
