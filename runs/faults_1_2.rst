Release 1.2 port faults
=======================

Seven faults at the ports of release 1.1 (commit 01cfc46) were mended at their causes in the RTL,
each with a check that fails on release 1.1's RTL and passes after the mend. The bench checks ran
in `signoff run signoff/cll_top.toml --only lock,design,bench` on each tree, the timing probes in
`make probes`. The "before" runs used the new bench and probes on a scratch copy with release
1.1's RTL; the "after" runs the commits named below.

Carrier faults (8a4c3a7)
------------------------

Export gate. cll_cancel drove cancel_out's I beat from a gate registered with the I words (MODE
and CANCEL[2] after edge T - 12) and its Q beat from the live gate (after edge T - 8), so at each
change one loop sample went out with one half zero and the neighbours took that half into their
residual. The Q beat now takes the same registered gate. test=workload compares the DAC words
across a CANCEL write (bit 2 clear) of carrier 0 with the model's words for each of 16 write
edges (model_cancel_gate_dac.hex).

Open carrier's whole residual (review finding S4). The open carrier took D of loop sample T with
N of sample T - 4 from the N hold, so every closed neighbour's change over one loop sample stayed
in the captured feedback. The whole residual in open loop now takes D from the decimator hold, as
the shares do, and the capture writes the feedback from the lag plus one, so the search reports
the same lag and a lone carrier's captured words are those of release 1.1 (every committed model
vector came out unchanged). A closed carrier with CANCEL[2] clear keeps the decimator's own sample,
so its loop latency stays 33. test=adjacent adds six retrainings of carriers 0, 3 and 1 beside the
other three closed with the plant's phase and model, on training words within 900 (0.3 of the
usual words), each from a table entry within 3000 LSB and 2 samples of the plant's. After each,
the trainee gets the plant's values back, so every training sees exact neighbours.

car_status[1]. The loop filter's limited register carried the sample of the MODE write's own
cycle into the sticky flag one edge after the write had cleared it. The flag of that one sample is
now skipped. test=fullscale writes MODE 0 and MODE 3 to open loops held at the limit (GAIN 1023,
full-scale word).

========================================== =========================== ============================
check                                      release 1.1's RTL           8a4c3a7
========================================== =========================== ============================
test=workload, CANCEL write in the words   0 of 16 write edges fit     one edge fits, inside the
                                           (first 1263 words match)    write
test=adjacent, six retrainings             178 to 449 LSB, K 123 to    24 to 60 LSB, K 127 and 128
                                           137 (bound 3%: 124 to 131)
test=fullscale, MODE 0 under the limit     CAR_STATUS_0 reads 0x02     0x00
make model, training beside a closed       18 LSB (bound 180)          +1 LSB
neighbour one channel away
========================================== =========================== ============================

::

    BENCH FAIL: 213554.0 ns bit-exact cancellation path with a write of 0x00000001 to carrier 0
      register 8, carriers 0 and 1: 0 of 16 write edges fit the DAC words, exactly one expected
    BENCH FAIL: 1691203.0 ns switch of carrier 3 to channel 243: K 123/1024 against the plant's
      128.0 (3% allowed)
    BENCH FAIL: 451323.0 ns MODE write while the loop output is limited: carrier 0 after MODE 0
      (0x020) read 0x00000002, expected 0x00000000

The bench's own binary of the merged tree (4779dff), run outside the sign-off with
``+test=adjacent +trainings=90`` (30 retrainings each of carriers 0, 3 and 1):

========= ========== ============ =========== ==================
carrier   trainings  worst phase  rms phase   K (of 1024)
========= ========== ============ =========== ==================
0         30         111 LSB      55 LSB      126 to 129 over
3         30         74 LSB       35 LSB      all 90, against
1         30         84 LSB       38 LSB      124 to 131 allowed
========= ========== ============ =========== ==================

::

    retrainings beside three closed carriers: 90, worst phase 111 LSB, 0 beyond 546 LSB
    BENCH PASS

Release 1.1's RTL was not run this long. Its six retrainings above read up to 449 LSB.

A first version of the retrainings kept each trained carrier's written-back values. On release
1.1's RTL and on the mended RTL alike, one training with K off by 9% (117) then spoiled the next
(j* -28, K 83), and the run ran away. A neighbour whose K is off by one LSB in 128 already leaves
about 200 LSB of scatter at this training level (the mended RTL read 178 LSB beside a neighbour at
K 129). That is a property of the cancellation's model accuracy, not of the schedule, and stays
open.

Top faults
----------

Interrupt level (3954e1d). The level register took ``|(irq_status & irq_enable)`` from the values
before its clk_qtr edge, so a clearing write lowered it one edge after its access edge W, and
when the first clk_cfg edge came less than 3.15 ns after W, cfg_ack rose at the third clk_cfg edge
with cfg_irq still high. The level now loads from the values that its edge writes. test=regs
clears the interrupt 20 times by an IRQ_STATUS write of 1 and 20 times by IRQ_ENABLE = 0, with W
placed in every 1 ns of the clk_cfg cycle, and samples cfg_irq at the edge at which cfg_ack
rises. As a side effect the level rises one edge earlier after an event (edge A + 2 for a switch),
as test=table_reset already assumed.

Reset crossings (dfce678). Three registers sampled what an asynchronous reset assertion cleared
between their own clock's edges:

- dsp_alive, the enable of cfg_ack and the 32 cfg_rdata flops, came from a reset synchronizer on
  clk_cfg that the DSP reset cleared asynchronously. It is now a plain two-stage synchronizer, and
  the clk_qtr read word has no reset, so it holds while cfg_rdata may load it. cfg_ack can still
  rise at the first three clk_cfg edges after the assertion, with the whole word of an access
  completed before it (Ports and registers, Control port reset).
- The FIFO read sides were cleared asynchronously on clk_qtr under ref_iq, the interrupt events
  and the counter reads. Both sides of every FIFO now assert their resets on their own clock
  (two-stage synchronizers on clk_qtr and clk_bb), ref_iq takes zero and the events are held low
  while the read side is in reset, the counters clear through D, and the reference scheduler
  clears through D with the control reset. bb_ready still falls at once.
- control_q followed the stop synchronizer alone, so with the pin seen one clk_dsp edge earlier
  there than by the reset synchronizer the control reset was released at e2, and one edge later
  at e9. control_q now rises only after a clk_dsp register of the reset synchronizer's output is
  high, which is e5, with release_q.

The probes check that these signals move only in their clock edge's time step, and force the stop
synchronizer's output one clk_dsp edge early or late at every third release:

=========================== ==================================== ==========
check                       release 1.1's RTL                    after
=========================== ==================================== ==========
probes, test=table_reset    360 timing failures                  0
probes, test=resets         26                                   0
probes, test=adjacent       1 (control reset released early)     0
test=regs, interrupt sweep  7 of 40 trials with cfg_irq high     0 of 40
=========================== ==================================== ==========

::

    BENCH FAIL: 361.9 ns control reset released before release_q
    BENCH FAIL: 138863.1 ns acknowledge enable moved 10.000 ns after the last clk_cfg edge
      (ack_seen 1, dsp_alive 0)
    BENCH FAIL: 90728.6 ns FIFO read side output moved 10.430 ns after the last clk_qtr edge (events 10)
    BENCH FAIL: 189023.0 ns IRQ_STATUS write of 1, W 0.95 ns before the next clk_cfg edge: cfg_irq 1
      at the edge at which cfg_ack rose, 0 expected

The reset audit listed every register that samples what a reset assertion clears while it is not
cleared at that moment. Besides the three above, the FIFO storage under the write side's clear and
the reference scheduler's clear under the read sides were mended the same way. The control group
sampling carrier and DSP outputs between the assertion and the control reset, the channel-table
SRAM controls, the reset-free read word and the held address and data under rst_cfg_n were found
harmless (each is cleared, unread or reloaded before use). One window stays open: from e1 to e5
the divider's clear follows the reset synchronizer's output, which the pin clears asynchronously,
so a pin that falls again within about five clk_dsp cycles of its release can reach the divider
counter between edges (plan, Divider). Release 1.1 had the same window.

Not checked
-----------

- Metastable orderings are argued, not simulated: the write side's clear against the read side's
  reset synchronizer, dsp_alive against ack_seen, and late-settling first stages of the interrupt
  and acknowledge synchronizers. Only the control release has a forced-outcome probe.
- The first retraining set-up with written-back neighbours is not kept in the bench.
