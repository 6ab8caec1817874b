Neighbour cancellation 1: RTL, bench and carrier synthesis
==========================================================

RTL of commit 0f62fb1 against the RTL of 6df7249, with the bench of
20cc62b. Both levels were run through ``signoff run ... --only
lock,design,bench``, ``--only coverage`` and ``--only mutants``, and the
carrier through ``make carrier-synth`` and ``--only size``. Nothing was laid
out, so every layout figure of the README still describes 6df7249.

Cause
-----

Bench run test=adjacent failed on 6df7249, because every carrier's
down-converter sees the other carriers and nothing took them out of its
error::

    carrier 0, carriers 0 and 1 closed one channel apart: feedback amplitude 117.1 (expected 299.9), DAC amplitude 468.4 (expected 1199.7)
    carrier 1, carriers 0 and 1 closed one channel apart: feedback amplitude 143.3 (expected 249.9), DAC amplitude 572.9 (expected 999.8)
    BENCH FAIL: 376103.0 ns carriers 0 and 1 closed one channel apart: carrier 0 CAR_STATUS 0x03, closed without limit or freeze expected

Fix
---

The residual split of the datapath chapter is built: cll_cancel in each
carrier (delay line, model, shared rotation pair, residual share, low-pass
and corrected feedback), cll_cancel_sum at the top, and cll_gain_estimate,
which gives the sequencer ``K`` for the PHASE write at edge A. CANCEL[2]
switches a carrier's cancellation on. It resets clear, and every run but
test=adjacent keeps it clear. The run now closes four carriers one channel
apart and retrains one beside the other three::

    carrier 0, four carriers closed one channel apart: feedback amplitude 299.9 (expected 299.9), DAC amplitude 1199.5 (expected 1199.7)
    carrier 1, four carriers closed one channel apart: feedback amplitude 249.9 (expected 249.9), DAC amplitude 999.6 (expected 999.8)
    carrier 2, four carriers closed one channel apart: feedback amplitude 349.9 (expected 349.9), DAC amplitude 1399.4 (expected 1399.6)
    carrier 3, four carriers closed one channel apart: feedback amplitude 199.9 (expected 199.9), DAC amplitude 799.4 (expected 799.6)
    training of carrier 1 beside three closed carriers: written-back phase 61291, the plant gives 61290
    switch of carrier 1 to channel 241: K 128/1024, the plant gives 128.0
    test adjacent: 37 checks judged, 0 failures

Before and after
----------------

=========================================== ========================= ===============
figure                                      6df7249                   0f62fb1
=========================================== ========================= ===============
bench runs passing, top and carrier         11 of 12 (adjacent fails) 12 of 12
loop latency, both clk_half phases          33 and 33                 33 and 33
retrain_cycles                              32,871                    32,871
bench runs' CPU time together                about 37.5 s              29 to 42 s
coverage, top, lines / branches             not measured              99.49% / 98.78%
coverage, carrier, lines / branches         not measured              99.64% / 99.58%
mutants, top, all modules / control logic   not measured              27 of 30 / 18 of 20
mutants, carrier, all / control logic       not measured              26 of 30 / 15 of 20
carrier cells, synthesis report             27,330                    37,139
carrier cells, sign-off size check          27,328                    37,137
u_cancel cells (flops)                      none                      9,679 (1,338)
u_decim2 cells                              2,217                     1,710
carrier area in the synthesis report        489,446 um²               637,166 um²
carrier ports                               206                       239
=========================================== ========================= ===============

The 6df7249 synthesis figures are those of the main build folder (the same
carrier RTL as b809006). A standalone Yosys synthesis of the top's new units,
with the kit's slow library and not the flow's script, gives cll_cancel_sum
275 cells and cll_gain_estimate 1,280. The top's own synthesis needs the
carrier's views and was not run.

Mutants
-------

The first mutant run on the top (bench of 1db045d) caught 24 of 30, below
the 26 that sign-off asks. Four survivors sat in the new logic::

    survivor 4 (all): rtl/cll_cancel.sv:216: bit 12 of '{17{code[0]}} & {wide[15:0], 1'b0}' stuck at 0, in the logic of u_carrier1.u_cancel.g_level[0].current
    survivor 23 (all): rtl/cll_cancel_sum.sv:43: '|open_loop' stuck at 0, in the logic of u_cancel_sum.cancel_en
    survivor 32 (all): rtl/cll_cancel.sv:62: bit 19 of the value after 'read_word = line[k];' stuck at 0, in the logic of u_carrier2.u_cancel.read_word
    survivor 107 (control): rtl/cll_regs.sv:257: the case match for '4'd8: cancel[c] <= cfg_data[2:0];' inverted

The bit-exact run held the NCO phase and used carriers 0 and 1 only,
test=adjacent judges amplitudes to 3%, nothing checked ``cancel_en`` apart
from the training's phase, and the register test wrote the same low bits to
every carrier register. The bench gained a second run on carriers 2 and 3
(shares 1/4 and the whole, ``L`` beyond both clamps), a closed carrier
beside an open one that must ignore the ADC, register patterns that differ
in their low bits, and the turning-NCO run on every carrier with ``L = 4``.
The second mutant run (7c9d8dc) caught 25 of 30, with the Booth row and the
read chain still surviving, and the third (20cc62b) 27 of 30 and 18 of 20.
Its survivors are the decimator's saturation constant (never reached, as in
coverage), the divider's clearing term, a clock mux input of u_modem_if, the
underflow counter's saturation and the capture's feedback-write lag test,
the last four as before the cancellation.

Checks on bad input
-------------------

* One word of tests/cases/model_cancel_dac.hex raised by one LSB fails
  test=workload, and the same holds for the second and the turning run::

      BENCH FAIL: 139306.0 ns bit-exact cancellation path, carriers 0 and 1: DAC word 1500 is 0x0055, the model gives 0x0056
      BENCH FAIL: 167157.0 ns bit-exact cancellation path, carriers 2 and 3: DAC word 2000 is 0x3fd8, the model gives 0x3fd9
      BENCH FAIL: 183757.0 ns bit-exact cancellation path with a turning NCO, carrier 0: 0 of 23 LOAD distances fit the DAC words, exactly one expected

* ``cancel_en`` tied high in cll_cancel_sum fails test=workload::

      BENCH FAIL: 194106.0 ns closed carrier 0 beside carrier 1 in open loop: 3229 DAC words non-zero from random ADC words, none expected

* The gain estimate's constant set to 36000 instead of 39797 fails the K
  check in test=adjacent, test=switch_cancel and test=silent_switch::

      BENCH FAIL: 801263.0 ns switch of carrier 1 to channel 241: K 115/1024 against the plant's 128.0 (3% allowed)

Not run or not met
------------------

* The layout of both levels: the pin pitch of the 239 ports, the carrier's
  outline (its cell area grew by 30%), the timing of the corrected feedback
  from the back rotation and of the cancel_out to cancel_in legs, the top's
  synthesis, gatesim and the views.
* The carrier's mutant run (bench of 20cc62b) caught 26 of 30 and 15 of
  20. One survivor lies in the new logic: sum_q's enable stuck at 1, which
  no output shows because cancel_out holds its Q word on beats 2 and 3, so
  the sum register repeats it. The others are missing resets of
  clear_high, the decimator's line, feedback_frequency and write_port, a
  bit of the reference interpolator's tree, the loop filter's preload
  condition and the half_toggle inversion, none in the cancellation.
* The saturations of the rotation result and of the exports sum are never
  reached (the only uncovered branches of the new units).
* ``K`` is compared with the plant's gain, not word for word with the
  model's gain_estimate().
* The bench has no PA model, so the compression cases rest on the model
  alone, and the in-band error of modulated carriers under the PA was not
  measured.
* The twelve runs took 29 to 42 s together in six top-level bench runs of
  this work, and sign-off noted twice that they exceeded 40 s. The spread
  follows the machine's load, so the margin to 40 s is not established.
