Neighbour cancellation 1: RTL, bench and carrier synthesis
==========================================================

RTL of commit 0f62fb1 against the RTL of 6df7249. Both levels were run
through ``signoff run ... --only lock,design,bench`` and ``--only coverage``,
and the carrier through ``make carrier-synth`` and ``--only size``. Nothing was
laid out, so every layout figure of the README still describes 6df7249.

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
bench runs' time together (sign-off's note) about 37.5 s              41 s
coverage, top, lines / branches             not measured              99.49% / 98.78%
coverage, carrier, lines / branches         not measured              99.64% / 99.58%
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

Checks on bad input
-------------------

* One word of tests/cases/model_cancel_dac.hex raised by one LSB fails
  test=workload::

      BENCH FAIL: 139306.0 ns bit-exact cancellation path, carriers 0 and 1: DAC word 1500 is 0x0055, the model gives 0x0056

* The gain estimate's constant set to 36000 instead of 39797 fails the K
  check in test=adjacent, test=switch_cancel and test=silent_switch::

      BENCH FAIL: 801263.0 ns switch of carrier 1 to channel 241: K 115/1024 against the plant's 128.0 (3% allowed)

Not run or not met
------------------

* The layout of both levels: the pin pitch of the 239 ports, the carrier's
  outline (its cell area grew by 30%), the timing of the corrected feedback
  from the back rotation and of the cancel_out to cancel_in legs, the top's
  synthesis, gatesim and the views.
* Mutants were started on the top after this record's figures; their
  result is in signoff/pending.
* The saturations of the rotation result and of the exports sum are never
  reached (the only uncovered branches of the new units).
* ``K`` is compared with the plant's gain, not word for word with the
  model's gain_estimate().
* The bench has no PA model, so the compression cases rest on the model
  alone, and the in-band error of modulated carriers under the PA was not
  measured.
* The runs take 41 s together against the 40 s that sign-off asks.
