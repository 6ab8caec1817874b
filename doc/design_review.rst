Design review
=============

Before any design work, the plan was reviewed against the requirements by
reviewers who had taken no part in it. They worked concrete cases through it
(areas and pin counts against the floorplan, budgets across the boundaries
and corners, the clock and power plans, and the design's own hazards) and
reported only faults they could show with a failing case. The plan was fixed
before the specification was written, and the fixes are part of the chapters
Odihamo-CLL specification, Carrier datapath and Ports and registers.

The last column names the testbench run (plusarg test=...), model check, flow
run or script that is meant to cover each finding. The table records no
result. Results stand in runs/ and in the README, and a finding stays open
until its run has passed there.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 32 28

   * - finding
     - failing case
     - fix
     - covered by
   * - B1, O2
     - Loop latency was counted to the first DAC sample that changes, which
       carries only an outer half-band tap. The correction arrives through
       the centre taps about 15 clk_dsp cycles later, so the old count of 32
       became about 47, above the bound of 40.
     - Latency is defined to the impulse-response peak, worst over the
       clk_half and clk_qtr phases. 7-tap half-bands, justified by the
       25 kHz channels, give 33 cycles, and the order in which to recover
       cycles is stated.
     - test=workload (loop_latency_cycles on both phases), the model's
       latency check
   * - B2
     - The channel-table SRAM (191.34 um tall) did not fit a 230 um band
       with a pin channel while the top stayed at 52%, and its pin edge
       faced carrier ports.
     - Carrier ports within 330 um of one corner, u_carrier2 and u_carrier3
       mirrored, so the band's centre is free of ports. The SRAM sits there
       in MX, its back to the carriers and its pins facing at least 30 um of
       rows. The band height comes from the measured area, and the floorplan
       is redesigned rather than the utilization lowered. At the estimated
       area the fit is close (30.46 um).
     - top floorplan run (runs/), floorplan check script in CI (utilization,
       pin sides, macro orientation, keep-outs)
   * - B3
     - Carrier crossings were closed against ideal, aligned clock pins. The
       three clocks reach a carrier through three gates and three top
       trees, and a clk_dsp to clk_half hold at +0.03 ns on its own read
       about -0.28 ns flat.
     - The carrier SDC has an inter-clock uncertainty among its three clocks
       (0.31 ns setup, 0.36 ns hold) that covers a 0.15 ns pin window plus
       OCV on the unshared path. The top holds the window at every corner.
       The fallback is the gates inside the carrier.
     - skew script (pin-window report), flat timing in both modes at both
       corners
   * - O1
     - One search address could not read ref[n] and fb[n + j] in the same
       cycle, so a lag took 896 cycles or needed a delay line of about 2,000
       flops.
     - Two search addresses, srch_ref_addr and srch_fb_addr.
     - test=switch and test=workload (retrain_cycles against the search
       goal of 512 clk_half cycles per lag)
   * - O3
     - Eight-word FIFOs behind one bb_ready starved the other carriers when
       the modem sent long runs to one carrier. Runs of 16 words lost about
       4 of every 16 samples.
     - At most four words in a row per carrier. A longer run shows as
       counted stalls and underflows, never as reordered or repeated
       samples.
     - test=modem (runs of four, and longer runs)
   * - O4
     - The trained phase and lag were written back relative to the starting
       values but applied as absolute, so the loop closed up to 90 degrees
       wrong and the stored value alternated. The lag could overflow 6 bits
       or never find a shorter delay.
     - Feedback capture offset L0, relative lags -32 to 31, absolute
       write-back of φ0 + θ and clamp(L0 + j*, 0, 63).
     - test=switch (non-zero φ0, plant delay away from L0, repeated on the
       same channel)
   * - L1
     - A control-port reset alone could turn an access in flight into a
       write that the host never issued. The reset cleared the held address
       and data while the request was still crossing, and the clk_qtr side
       then wrote 0 to register 0x000 or to a mix of old and cleared
       address bits.
     - The held address, data and write flag have no reset and load only
       while the port is idle. No new request follows a reset until the
       old acknowledge is low. An access whose request reached clk_qtr
       completes there and its cfg_ack is dropped.
     - test=cfg_reset (rst_cfg_n in every clk_cfg cycle of a read and of a
       write, register bank compared after each)
   * - L2
     - A second switch on one carrier during its capture, queue wait or
       search mixed two channels' data in one search, applied channel 100's
       phase to channel 300 (up to 180 degrees wrong for 380 µs) and wrote
       it into the wrong table entry.
     - A new switch cancels the carrier's capture, queued search or running
       search, with nothing applied or written back. A capture waits until
       no search reads its SRAMs.
     - test=switch_cancel (second switch at each step of the sequence)
   * - L3
     - The 16-bit transmit chain wrapped at full scale (a saturated loop
       output rotated by 45 degrees gives 46,340, and half-band overshoot
       adds 25%), and a summer clip unseen by the loop filters wound up all
       four integrators.
     - Widths and saturation in the datapath chapter (loop output limited
       to 23,170, saturating up-converter, summer scaled so that four
       full-scale carriers fit 14 bits). The summer's clip flag reaches every
       carrier on the new sum_clip port and freezes its integrator.
     - test=fullscale (four carriers at full scale and at the I/Q corners)

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 38 34 28

   * - failing case
     - fix, or reason for none
     - covered by
   * - Feedback and transmit NCO words rounded separately drift apart, 90
       degrees in about 24 s at channel 511.
     - FCW_FB is derived exactly from FCW_TX, and LOAD takes both on one
       clk_qtr edge.
     - test=switch (carrier register copies after a switch)
   * - The skew split left no reserve for the spread inside one tree.
     - Split restated with 0.15 ns of reserve.
     - skew script
   * - The sum from u_carrier0 (2.7 mm plus a four-way add and saturation)
       did not fit one cycle inside the carrier's output budget.
     - Pair sums are registered at the east end.
     - top timing run (runs/)
   * - The converter budgets inside the block after uncertainty, OCV and
       register spread were not stated.
     - Stated in the specification: about 3.1 ns (ADC) and 1.2 ns (DAC).
     - top timing run and the sign-off port budget check
   * - clk_bb's scan multiplexer at the centre sent the modem clock on a
       3 mm round trip.
     - Each scan multiplexer sits beside its own domain.
     - top clock tree run (insertion of clk_bb and clk_cfg)
   * - Queued channel switches wait for the search engine, and the wait was
       not stated.
     - Stated: 1.142 ms queue wait with four switches at SEARCH_LAGS = 1,
       about 1.54 ms from the last switch command to its loop closed.
     - test=switch
   * - The IR drop along the carriers' TopMetal1 pins between the top's
       straps is counted at neither level.
     - Our own IR script adds it to the two levels' figures.
     - the IR script, which is not written yet
   * - The lower capture SRAM's pins had no rows to face.
     - Each capture SRAM's pin edge faces at least 40 um of rows.
     - carrier floorplan run (runs/), floorplan check script
   * - The top's unit table adds up to 12,850 cells against 14,000.
     - No change. SEARCH_LAGS and the first synthesis settle it.
     - first top synthesis run (runs/)
   * - The divider counter could be unknown, and the divided clocks and
       adc_phase during reset were not stated.
     - The counter is cleared from the first stage of the DSP reset
       synchronizer, and the specification states the clocks and adc_phase
       during and after reset.
     - test=resets (adc_phase after each release), the four-state reset
       simulation
   * - An asynchronous reset could corrupt a channel-table write in
       progress, and the table's contents through a reset were not stated.
     - The table keeps its contents through every reset. Its SRAM inputs
       are registered without reset, and a reset sampled on the table's own
       edge blocks the access it would cut.
     - test=resets (table read back after each reset). A reset landing
       inside the SRAM's setup or hold window can't be produced in
       simulation, so that case rests on the construction alone.
   * - Retraining counted from the search start hides the queueing.
     - The specification also states the worst case from the switch
       command.
     - test=switch
   * - Closing the loop after training could step the output.
     - The integrator is preloaded when MODE goes from 1 to 2.
     - the model's closed-loop check (no step at the close), test=switch
   * - The modem holding register kept a stale word through a reset.
     - The holding register is flushed with the FIFOs.
     - test=resets (rst_bb_n and rst_dsp_n in mid-traffic, no stale word
       afterwards)
   * - The capture SRAMs' read access is 6.45 ns at the slow corner.
     - The capture SRAMs run on clk_half, and their data is registered
       before the port.
     - carrier timing run (runs/)
   * - The other carriers stay live during a carrier's capture and can bias
       its phase estimate over the 448-sample window.
     - The specification states the effect. The model does not measure its
       size yet.
     - open, no model case yet

Second review
-------------

A second review of the plan, worked through concrete cases in the same way,
found the faults below at the top level. Their fixes changed the
specification and the top's RTL, and the model where the arithmetic changed.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every carrier down-converts the whole ADC signal, and nothing removes
       the other carriers from its error. With two carriers one channel
       (25 kHz) apart, each loop drives its output against the other carrier
       at a loop gain of several at that offset, both loops reach the limit
       and neither carrier reaches its level.
     - serious
     - Three schemes were worked through in the model (chapter Carrier
       spacing). The third, the residual split, is built (datapath chapter,
       Neighbour cancellation) and meets the model's bounds from 25 kHz to
       3.2 MHz spacing, with and without a compressing PA. Four carriers one
       channel apart settle within 0.1% of their levels in the bench.
     - test=adjacent, the model's residual split checks, the cancellation
       vectors in test=workload
   * - R2
     - The 448-sample window spans a quarter period of a neighbour 25 kHz
       away, so a neighbour that keeps transmitting during a training biases
       the measured phase by tens of degrees, and the loop then closes on a
       wrong angle.
     - serious
     - Under the residual split the closed neighbours run on their own
       models while a carrier is in open loop. That left each neighbour's
       own model error in the capture, and trainings beside carriers that
       kept their trained values ran away (release 1.2, run record
       Trainings beside trained neighbours). Release 1.3's search filter
       bounded that one channel apart only (run record Trainings beside
       trained neighbours at any spacing). The current RTL fits a tone at
       each neighbour's offset to the reference window and correlates what
       is left (datapath chapter, Neighbour projection): the bench's eight
       retrainings in turn read 8 to 133 LSB one channel apart, at most 95
       LSB 200 kHz apart and 115 LSB 1 MHz apart, lag 16, K 126 to 128,
       against 546 LSB, a lag within 1 and 3%. That RTL is not laid out: it
       is 2,653 cells over the top's bar.
     - test=adjacent, test=spacing, test=low_channels, the model's residual
       split trainings and retrainings
   * - R3
     - The lag search took the largest unnormalized magnitude. A reference
       whose envelope rises over the capture puts more feedback energy into
       the late lags, so j = 31 won, L0 + j* was written back, and L0 ran
       away over repeated switches on the channel.
     - serious
     - The search also sums the feedback energy of each lag and picks the
       largest squared score over energy, by cross-multiplication on a
       sequential unit, with the earlier lag winning a tie and a lag
       without energy never winning. Widths and rounding are in the
       datapath chapter, and retraining stays within 32,768/SEARCH_LAGS +
       128 clk_half cycles. This removes the drift, but a constant-phase
       reference carries no lag, so there j* still scatters and L0 wanders
       (datapath chapter, Capture and search).
     - the model's envelope check, test=workload (retrain_cycles), and
       test=envelope_lag, which failed until the late change that keeps the
       lag (Late changes)
   * - R4
     - An rst_dsp_n assertion just before a clk_qtr edge cleared the logic
       that feeds the channel-table SRAM while the macro sampled its inputs,
       so a write could go to a half-cleared address. The divider counter
       was cleared asynchronously from the first synchronizer stage, so a
       clock gate's enable could change as clk_dsp rose and cut a pulse
       short.
     - serious
     - The SRAM's input registers have no reset. Everything that can set up
       a table access is cleared by a control reset that asserts on a
       clk_qtr edge, and a synchronized stop holds the SRAM enable low from
       one clk_qtr edge before it. The divider counter is cleared through
       its D input from that control reset, so it keeps its phase until the
       control logic is in reset. The release timing and the 12-cycle
       minimum are unchanged.
     - test=table_reset, test=resets
   * - R5
     - rst_cfg_n cleared the request flag while the clk_qtr side could still
       run the access. The held address, data and write flag then loaded new
       pin values once the request and the synchronized acknowledge were
       low, and the access in flight used them.
     - serious
     - The held fields load only while a permit flag is high. It is cleared
       by rst_cfg_n and at the request edge, and set on the acknowledge of
       the port's own request or, after a reset, once the request and the
       synchronized acknowledge are low. The clk_qtr side keeps an access it
       has seen until it is done, and the 13-cycle minimum of rst_cfg_n
       covers its completion.
     - test=cfg_reset
   * - R6
     - A switch while the modem sent no reference trained on noise. The
       search still returned a best lag and angle, and the sequencer applied
       them and overwrote a good table entry.
     - serious
     - A training is valid only if the reference energy reaches
       TRAIN.energy_min and the best lag's normalized correlation is at
       least 1/32. Otherwise nothing is applied or written back, the loop
       closes on the table's values, STATUS failed[c] and IRQ_STATUS[7] are
       set, and the capture and search are retried after TRAIN.retry
       clk_qtr cycles until a training is valid or a new switch cancels it.
     - the model's validity check, test=silent_switch

Review of the neighbour cancellation
------------------------------------

The transmit export (each carrier exports ``K * u(n - L)`` and each loop
subtracts the other three) was reviewed before its RTL, in the same way and
with the same columns. Every failing case was worked through in the model.
The fixes led to the residual split (datapath chapter, Neighbour
cancellation), and the last column names the case of
``python3 model/cancel_study.py`` or ``make model`` that covers each finding.
The figures in the failing-case column come from the review's own runs of
the model, which are not kept. The study reruns most of them with the
transmit export alongside the residual split, and its figures are in the
run record Neighbour cancellation study.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - With a compressing PA (Rapp p = 2 on the composite, Asat 6000, 0.5 dB
       at the peak), every loop settles at ``K * u_c = ref_c - D``, with
       ``D`` the shared in-band distortion, and the air carries
       ``sum(ref) - 3D``. Four carriers on channels 0 to 3 come out +24.5%
       to +50.6%, all four limited. At Asat 9000, +2.6% to +3.8%.
     - serious
     - Residual split: each loop takes its own model and a share of the
       residual, and the shares add up to one. A carrier with no other
       within 100 kHz low-passes its residual. Channels 0 to 3 at Asat 6000
       come within 0.2%, carriers 200 to 800 kHz apart within 2.1% and
       3.2 MHz within 0.0%.
     - study cases 2 and 3a, the model's residual split checks at Asat
       6000, which fail with a share of 1 on every carrier
       (``--selftest-bad``)
   * - N2
     - The lag comes from the training's j*, which a narrowband reference
       leaves arbitrary. A lag 10 samples long on constant references
       leaves all four carriers limited (-18.3% to -0.2%), and on modulated
       references the DAC differs from the correct run by 352%.
     - serious
     - Residual split. Lags off by 1, 5 and 10 samples keep every carrier
       within 0.0% and settled within 243 samples, 20 samples within 594.
       The DAC differs by 0.1%.
     - study cases 5
   * - N3
     - ``K`` had no estimate, format or tracking. A ``K`` error appears
       about three times in its carrier: ±1.6% on all four gives ±4.1% to
       5.0%, ±10% gives -23% and +39%.
     - serious
     - ``K`` is estimated at every valid training as ``|acc(j*)| * 256 /
       (E_ref * GAIN)``, within 0.11% in the linear model and with the PA
       on close carriers, 0.42% at 3.2 MHz. It is stored in 10 bits
       (value/1024). Under the residual split +10.2% and -10.2% on all
       four give at most 0.3%, so no tracking is needed.
     - study cases 4 and 7 (K est), the model's gain estimate checks, K in
       every valid switch of the bench
   * - N4
     - Export gating by MODE fails either way. Exporting only while closed
       leaves a held neighbour's content to the others (-22.0%, -20.6%,
       +7.0%), and exporting in every mode exports an untrained model in
       open loop and during the LOAD of a switch (neighbours to 33% block
       error, one limited).
     - serious
     - Export in every mode but open loop. While any carrier is in open
       loop, ``cancel_en`` is low and every closed carrier runs on its own
       model alone. Held and open neighbours and a switch leave the others
       within 0.0%.
     - study cases 6
   * - N5
     - During a training the closed neighbours see the trainee's content
       and lose their settling. At GAIN 1023 and level 4000 their block
       error reaches 120% to 184%.
     - serious
     - As N4: the closed carriers run on their own models while the trainee
       is open. Their error stays at the 2% to 4% of their own tracking at
       every training level, and the trainee writes back -1 to +22 LSB.
     - study cases 7, the model's residual split trainings
   * - N6
     - Nothing stored ``K`` and ``L``, and the APPLY sequence did not write
       them.
     - serious
     - ``K`` and ``L`` take the upper half of the PHASE register and are
       written with the phase at APPLY from the search's ``|acc(j*)|``,
       ``E_ref`` and ``L0 + j*``, so APPLY keeps its two edges. An invalid
       training leaves them as they were. The share is the new CANCEL
       register.
     - every valid switch in the bench checks PHASE[31:26] and K within 3%
       of the plant (127 to 130 of 128 read), test=silent_switch the kept
       values after an invalid training
   * - N7
     - A flop delay line of 60 words of 32 bits is about 1,920 flops and
       6,000 cells per carrier. An SRAM line costs 600 to 700 cells but
       shares the capture SRAM, which every capture overwrites.
     - serious
     - A flop line of 28 words on clk_qtr behind the loop output register,
       with ``L`` up to 32, covering plant delays to 95 clk_dsp cycles. The
       residual split tolerates a lag 20 samples off, so a longer plant
       delay degrades settling rather than amplitude.
     - the carrier's synthesis: 9,679 cells for the whole cancellation,
       896 flops of them in the line
   * - N8
     - The carrier's ports exceed the north edge span: 238 ports at 1.44 um
       span 341.3 um against 330 um.
     - serious
     - The cancellation and register groups go at two tracks (0.96 um),
       which places the 239 ports in 310.1 um. The pin order file has the
       ports, the pin script does not yet take the pitch, and pin access is
       not checked.
     - open until the next carrier layout and the floorplan check in CI
   * - N9
     - The bench accepted a written-back phase 546 LSB off. With the
       transmit export, ±546 LSB on all four gives up to +5.2%.
     - minor
     - The model's bound beside closed neighbours is 180 LSB. Under the
       residual split ±546 LSB gives at most +0.9%, and ±2,000 LSB fails
       at +3.2%.
     - study cases 5a, the model's residual split trainings
   * - N10
     - The lag was defined one loop sample off the loop output that the
       feedback carries.
     - minor
     - The rule is written as the model computes it (``u`` registered
       ``L - 1`` clk_qtr cycles before the decimator output) and the
       measured offset is stated. Lags ±1 change no amplitude by more than
       0.1%.
     - study cases 5
   * - N11
     - The reference delay of three loop samples served the reference
       export and is not needed when the export comes from the delay line.
     - minor
     - Removed with the RTL change. The model keeps it only for the
       reference export of ``--study``.
     - the model's latency and residual split checks, test=workload
       (latency 33)
   * - N12
     - The headroom was derived for exported references. With exported
       models the sum saturates once ``K`` exceeds 363/1024 with all four
       at the limit.
     - minor
     - The headroom is derived for ``K * u`` and the bound on ``K`` stated.
       The model counts saturations of the sum and finds none.
     - study cases (others clipped)
   * - N13
     - The host could not see ``K``, ``L`` or whether a carrier exported.
     - minor
     - PHASE and CANCEL read back through the top's copy, and
       ``cancel_en`` follows from the MODE registers that the host reads.
     - test=regs (PHASE and CANCEL copies)
   * - N14
     - The interface put the cancellation's summer at the centre of the
       top's band, but the plan's floorplan of the top did not include it,
       and its only summer sat at the east end.
     - minor
     - The top forms one sum of all four exports (cll_cancel_sum), to be
       placed at the band's centre between u_carrier1 and u_carrier2.
     - open until the next top floorplan

Review of the single-cycle cancellation
---------------------------------------

The retiming of u_cancel for release 1.1 (every crossing among the three DSP
clocks single-cycle, Late changes) was worked through before its layout, with
the same columns: the beat schedule at each clk_qtr edge, both clk_half
phases, reset release, the cancellation switched on and off mid-run, a
neighbour in reset, and PHASE writes of K and L (L from 0 to 6, 31 to 33 and
63). The cases were run in a differential simulation of the new carrier
against release 1.0's carrier with a clk_qtr hold added on N and L below 5
written as 5 (1.6 million and 0.8 million clk_dsp cycles of random ADC,
reference, cancel_in and register words, resets at each of the four clk_dsp
offsets to clk_qtr and mid-run, 0 differences; a copy that took K from the
register rather than the PHASE write, one without the N delay and one with
L of 4 sent unclamped each failed it), in four-state simulation after reset,
and in the model's study. The simulation benches are not kept.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With N one loop sample late and the decimator's sample of the loop
       sample itself, the residual holds each neighbour's change over one
       sample. Four carriers 100 kHz apart under the Rapp PA (Asat 6000)
       came out -3.1%, -0.7%, -1.0% and -3.4%, against -0.5% to +1.1% in
       release 1.0, and 125, 150 and 175 kHz and the pairs 0, 1, 128, 129
       missed 3% too. make model passed only at 200 kHz, by 0.03 LSB.
     - serious
     - The decimator hold keeps the decimator's sample for one loop sample,
       and the shares and the low-pass take it with N of the same sample.
       Only the whole residual (open or switched-off carrier) uses the
       sample itself, so the loop latency stays 33.
     - make model with carriers 100, 150 and 200 kHz apart and the pairs
       0, 1, 128, 129 (244.7 of 250 at 200 kHz), model/cancel_study.py, the
       bench's cancellation vectors
   * - S2
     - N's add, saturation and carry select in one clk_dsp cycle after the
       back rotation's words: the carrier's placement read -1.189 ns before
       repair and -0.362 ns after, at all 31 failing endpoints.
     - serious
     - The N registers take the sums (the low carry and both high words),
       and the N hold saturates and chooses.
     - the carrier's placement (-0.043 ns at one endpoint before the tree),
       the carrier's sign-off
   * - S3
     - The specification's figures of the residual split (Carrier spacing)
       came from release 1.0's model.
     - minor
     - The figures are taken again from model/cancel_study.py on this
       model.
     - model/cancel_study.py
   * - S4
     - An open carrier's whole residual keeps the neighbours' change over
       one sample. A training on channel 240 beside a closed carrier on 241
       writes back a phase 18 LSB from the plant's (bound 180; +1 LSB with
       release 1.0's model).
     - minor
     - Fixed for release 1.2: an open carrier takes ``D`` from the
       decimator hold, so its whole residual is that of one loop sample,
       and the capture counts the extra sample in its lag. The model's
       training beside a closed carrier writes back +1 LSB (178 to 449 LSB
       and K 123 to 137 in release 1.2's retrainings with release 1.1's
       RTL, runs/faults_1_2.rst). Trainings beside carriers that keep their
       trained values are bounded by the neighbour projection (finding R2).
     - make model, test=adjacent
   * - S5
     - The sequencer still clamps L to at least 4, which the carrier now
       reads as 5. No bench vector uses L of exactly 5, 6 or 31 to 33.
     - minor
     - None in the sequencer. The datapath chapter (K and L) and the PHASE
       register's description say that the carrier reads values below 5 as
       5.
     - the differential simulation above (L from 0 to 6, 31 to 33, 63)
   * - S6
     - The datapath chapter's list of crossings left out the paths from
       the phase holds and the NCO digits through the product tree and from
       the decimator into the corrected feedback, and named K and L among
       the clk_dsp inputs, which they no longer are.
     - minor
     - The chapter lists every crossing of the unit. Each is single-cycle.
     - make sdc-crossings, the carrier's sign-off
   * - S7
     - The README still described release 1.0's deviation.
     - minor
     - The README describes release 1.1.
     - the README

Layout findings
---------------

Faults that the top's own runs showed after the plan was fixed, worked
through in the same way and with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - With the channel table at the band's centre, only Metal5 crosses the
       191 um of band that it fills, at the place where most of the top's
       wires cross (about 690 nets at 1,400 um). Global routing kept 121
       overflows over the table's west half after all its rounds, and with
       the first layer shares 8,361 (runs/cll_top_route_1.rst).
     - serious
     - The table moves to the west end, in MX over the port-free part of
       u_carrier0 with its east edge flush with the carrier's, where 330 to
       480 nets cross. Its pins still face more than 30 um of rows.
     - top global route with no overflow (runs/cll_top_route_2.rst), the
       floorplan check in CI (orientation, halo, rows at the pin edge)

Late changes
------------

After RTL freeze, the RTL changed only for the reasons below. Each row gives
the report, finding or failing test that asked for the change, and the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - reason
     - change
     - covered by
   * - Finding R3 stayed open: a constant-phase or narrowband reference
       carries no lag, its scores are flat to 2e-4, and j* scattered into
       the channel table (test=envelope_lag failed).
     - The search also keeps the lowest score and applies the best lag only
       when its score exceeds four times the lowest. Otherwise j* is 0, θ is
       the angle at lag 0, and RESULT_c[30] shows the lag as kept. The
       score unit gets a second comparison and a peak test (datapath
       chapter, Capture and search).
     - test=envelope_lag (lag kept, L0 and phase written back), test=switch
       and the other write-back runs (lag applied, bit 30 clear), the
       model's search checks
   * - Top sign-off setup slack on clk_half, -0.561 ns from u_search
       data_q[5] to g_lag[0].product_re[22], and about -0.17 ns from the
       score unit's step counter to its best-lag registers.
     - The carry-save sum and carry of each product tree are registered
       before the final adder (one more pipeline stage). In the score unit
       the multipliers are shift registers, the addend is selected one
       cycle ahead, and every decision reads the registered result a cycle
       after the last step. Retraining takes 32,871 clk_half cycles,
       within 32,896.
     - test=workload (RETRAIN), standalone synthesis of u_search with
       timing before and after (runs/cll_top_late_changes_1.rst); the top's
       slack needs a new build
   * - The crossing entry for rst_dsp_n had scheme other: two one-stage
       synchronizers in series, the first resetting the second
       asynchronously and releasing the divider clear.
     - One two-stage reset synchronizer (cll_reset_sync) with asynchronous
       assertion. Its output releases the divider clear, the divider counter
       loads 1 while cleared, and a register of the clear holds the gates
       open, so the release stays at e5 with one more divided pulse at e2
       while everything is in reset. The crossing entry is now scheme
       reset. The minimum length and the table stop of finding R4 are
       unchanged.
     - test=resets, test=table_reset, and a comparison of the old and new
       reset generator and divider over 3,001 resets (runs/cll_top_late_changes_1.rst);
       the crossing check needs a new build
   * - Findings R1 and R2 stayed open: carriers one channel apart stayed
       limited and a training beside a closed neighbour wrote back a phase
       14 to 20 degrees off (test=adjacent failed).
     - The residual split of the datapath chapter (cll_cancel in each
       carrier, cll_cancel_sum and cll_gain_estimate at the top), with the
       ports cancel_out, cancel_in and cancel_en, K and L in PHASE[31:16]
       and the CANCEL register. The loop filter's reference delay of the
       earlier scheme is not built.
     - test=adjacent, the cancellation vectors in test=workload, test=regs,
       the model's residual split checks; carrier synthesis 27,330 to
       37,139 cells. Timing, the pin pitch and the outlines need a new
       layout of both levels
   * - The specified CANCEL reset value 0 (the low-passed whole residual)
       with K = 0 gives a carrier that the host closes without K and L its
       low-passed feedback alone, which changes every loop that does not
       use the cancellation.
     - CANCEL[2] switches the cancellation on and resets clear. A carrier
       with it clear exports zero and takes the whole residual, as in open
       loop, so with no carrier exporting its feedback is the decimator
       output as before.
     - every bench run but test=adjacent runs with CANCEL[2] clear
       (latency 33 on both phases, the bit-exact feedback path of
       test=workload)
   * - The carrier's first placement with the cancellation read -6.1 ns
       at the own model (delay-line read and K multiplier in one clk_dsp
       cycle) and -3.2 ns at the corrected feedback (subtraction, share
       rounding and addition after N in one cycle); the rotation's shared
       adder into cancel_out and N read -1.4 ns.
     - Two K multipliers loaded two clk_dsp cycles after their clk_qtr
       operands; export and back rotation word registers with an adder
       each, so that cancel_out and the corrected feedback take their
       results two cycles later (the carrier's sum registers take
       cancel_in one beat later); one adder after the decimator for the
       corrected feedback and the low-pass; the operand selection decoded
       into registers from the next phase; an AND-OR delay-line read; the
       decimator's sum in one expression. The carrier's SDC times the
       two-cycle paths with written reasons.
     - bit-exact with the earlier RTL in a random co-simulation of the
       unit (every output, 400,000 clk_dsp cycles) and in every bench run
       on both levels; three bench probes (make probes) check that the
       operands hold over the two cycles and that the registers load only
       on their edges, and each was seen to fail on a mutated copy
       (runs/cll_carrier_cancel_2.rst)
   * - The top's tree stage read -1.65 ns at the exports sum, from
       u_carrier3 cancel_out into the sum register. The path carries the
       carrier's own 0.92 ns from its clock, up to 1.5 mm of band and a
       four-word sum that synthesis builds as 20 gates (3.9 ns at the slow
       corner), all in one clk_dsp cycle.
     - cll_cancel_sum keeps its register but moves it into the sum: two
       carry-save rows, the low nine bits and the high nine bits for either
       low carry before it, the carry's choice and the saturation after it,
       on the way to the carriers' cancel_in. cancel_in keeps its cycle and
       its value.
     - an induction proof with Yosys that the new and old cll_cancel_sum
       give the same cancel_in on every cycle from reset (a copy with a
       wrong increment failed it), and every bench run of the top
       (runs/cll_top_cts_5.rst)
   * - The top's tree stage read -0.454 ns from u_carrier0 tx_data into
       the pair-sum register (-0.207 ns at the sign-off of f39f8cb): the
       pair adder sat beside the carriers and its result crossed 2.7 mm to
       the register at the east end, where the port budget of the plan
       (Floorplan, carrier port budgets) gives that cycle to the wire and
       the setup alone.
     - cll_dac_sum registers the four tx_data words at the east end as
       they come (64 flops instead of 34), and the four-carrier sum,
       rounding and saturation take the next cycle into the DAC register,
       as before. dac_data keeps its cycle and its value.
     - an induction proof with Yosys that the new and old cll_dac_sum give
       the same dac_data and sum_clip on every cycle from reset (a copy
       with a wrong rounding constant failed it), every bench run of the
       top, loop latency 33 on both clk_half phases (runs/cll_top_cts_5.rst)
   * - Review of release 1.0: the carrier's SDC gave two clk_dsp cycles
       to paths from clk_qtr registers (delay line, loop register, K, L)
       into u_cancel's model and operand registers, and from back_i and
       back_q into the clk_qtr corrected feedback and low-pass registers.
       The requirements (Known risks) and the specification (Clocks;
       Exceptions) time every crossing among the three DSP clocks
       single-cycle.
     - The own model is a clk_qtr register loaded at T - 12 from the
       delay line read before the move, with K and L as the PHASE write
       leaves them, so L below 5 acts as 5 and the line has 27 words. N
       goes into clk_dsp registers one cycle after its words and into a
       clk_qtr hold at the next clk_qtr edge, and the shares and the
       low-pass take the residual of the sample before, with the
       decimator's sample of that loop sample from a clk_qtr hold
       (datapath chapter, Schedule). The export's two-cycle group inside
       clk_dsp stays. The model follows these changes.
     - make model (alone carriers 200 kHz apart under the Rapp PA 244.7 of
       250, 3% allowed), every bench run on both levels with the
       regenerated cancellation vectors, make probes, make sdc-crossings
       on both levels' functional SDCs; the cases worked through before the
       layout are in Review of the single-cycle cancellation
   * - Finding C1 (Collision cases), serious and open at release 1.0: a
       second SWITCH_c 437 or 438 clk_qtr cycles after the first capture
       started queued the carrier while its new capture ran, and the
       search scored stale data (test=capture_end failed on the 1.0 RTL
       and wrote back lag 0 and a wrong phase).
     - cll_chan_seq no longer waits for cap_done to fall after cap_start.
       The capture step counts three edges on the carrier's countdown and
       reads cap_done from the fourth edge on, when the carrier has
       registered cap_start, restarted the capture and registered its
       cleared done. The host rule of Second switch on one carrier is
       withdrawn.
     - test=capture_end, test=switch_cancel and every other switch run on
       both levels (runs/chan_seq_collisions.rst)
   * - Finding C2 (Collision cases), open at release 1.0: an apply waited
       behind lower carriers' setups, and retraining exceeded
       32,768/SEARCH_LAGS + 128 clk_half cycles (test=apply_wait read up
       to 32,917 on the 1.0 RTL against 32,896).
     - cll_chan_seq's engine takes a carrier in APPLY before any setup or
       retry, and a setup that has not begun its LOAD burst when an apply
       falls due is dropped, with its carrier left in READ. An apply then
       waits at most for the rest of one LOAD burst (8 clk_qtr cycles).
     - test=apply_wait (32,887 at most, also over every offset from -21 to
       1 with +every), test=workload (32,871 with the engine free)
       (runs/chan_seq_collisions.rst)
   * - The top's sign-off of the first release 1.1 build (e208da9) missed
       func slow setup by 0.352 ns at 16 endpoints: u_dac_sum's sample
       registers into dac_data through a sum that synthesis rippled over
       19 bits, the rounding and the saturation (5.55 ns of logic), and,
       by 0.089 ns, a carrier's cancel_out into cll_cancel_sum's high
       words through two carry-save rows and a rippled nine-bit add
       (runs/cll_top_build_1_1.rst).
     - cll_dac_sum now takes two carry-save rows, a row of half adders
       for the rounding constant and a carry select in blocks of five
       bits, each block formed for both carries in, with the overflow
       decided per block so that only the choice by the carry into bit 14
       lies before the saturation. The first row (carriers 0 to 2) sits in
       front of the sample registers, whose cycle had about 1 ns to spare,
       so 48 registers hold the samples in place of 64 (with both rows
       after them the sum read -0.525 ns at global route). cll_cancel_sum's four adds before its
       register are carry selects of two blocks, and after the register
       the saturation is decided for both high words before the carry's
       choice. dac_data, sum_clip, cancel_in and cancel_en keep their
       cycles and values.
     - scripts/unit_equivalence.sh against e208da9: Yosys induction
       proofs that both units give the same outputs on every cycle from
       reset (a copy of each with one wrong carry select fails), the top
       bench (every run passes, loop latency 33 on both clk_half phases,
       retrain 32,871) (runs/cll_top_build_1_1b.rst)
   * - Release 1.1's open carrier took ``D`` of loop sample ``T`` with
       ``N`` of ``T - 4`` (finding S4), and a training beside three closed
       carriers at a training level of 900 scattered by about 2 degrees
       rms, K 112 to 134.
     - The open carrier's whole residual takes ``D`` from the decimator
       hold, and the capture writes its feedback from the lag plus one. A
       closed carrier with CANCEL[2] clear keeps the decimator's own sample
       and the loop latency.
     - test=adjacent (six retrainings), make model, the committed model
       vectors (unchanged) (runs/faults_1_2.rst)
   * - Release 1.1 gated the I half of an export by MODE and CANCEL[2]
       after edge ``T - 12`` and the Q half by those after ``T - 8``, so
       one sample at each change went out with one half zero.
     - Both halves take the gate registered with the I words.
     - test=workload (a CANCEL write inside the compared DAC words)
   * - A MODE write left car_status[1] set when the output was limited in
       the cycle of the write.
     - The limited flag of the sample after a MODE write is skipped.
     - test=fullscale (MODE 0 and 3 under the limit)
   * - A write clearing the interrupt lowered the level one clk_qtr edge
       after its access edge, so cfg_irq could fall a clk_cfg cycle after
       cfg_ack rose.
     - The level loads from the values that its edge writes.
     - test=regs (the access edge swept over the clk_cfg cycle)
   * - Three registers sampled what an asynchronous reset cleared between
       their own edges: cfg_ack and cfg_rdata under the DSP reset's copy on
       clk_cfg, ref_iq, the interrupt events and the counter reads under
       the FIFO read side's reset, and the control reset's release, which
       followed the stop synchronizer alone.
     - The DSP reset reaches the control port through a plain synchronizer
       and the read word has no reset. Both sides of the FIFOs assert their
       resets on their own clock edges, ref_iq and the events are held
       while the read side is in reset, the counters and the scheduler
       clear through D. control_q rises only after a register of the reset
       synchronizer's output is high.
     - make probes (new probes, forced early and late stop synchronizer),
       test=resets, test=table_reset (runs/faults_1_2.rst)
   * - Release 1.2's trainings beside closed carriers that kept their own
       trained K, L and PHASE ran away: in test=adjacent's retrainings in
       turn the third wrote K 118 and a phase 1,361 LSB off, later ones K up
       to 1,023, phases up to 30,597 LSB off and lags of 0 and 14, and the
       closed carriers reached the limit.
     - Release 1.3: with CANCEL[2] of the searched carrier set, the search
       passed every stream of reads through a first-order high-pass filter
       (corner near 860 kHz). A filter on the captures in each carrier was
       built first and took the carrier over its die-area goal.
     - test=adjacent (eight retrainings in turn keeping every trained
       value), make model (run record Trainings beside trained neighbours)
   * - Release 1.3's search filter left retrainings in turn 200 kHz to 1 MHz
       apart running away (phases up to 29,401 LSB off, K 1,023, closed
       carriers limited), failed every narrowband training with CANCEL[2]
       set (three retries, the switch never finished) and scattered trainings
       on channels 0 to 3 (4 of 160 beyond 546 LSB).
     - Release 1.4: the neighbour projection replaces the filter. Three
       prologue passes and a solver on the correlation trees fit the tones,
       the search writes the projected reference back into the carrier's
       reference SRAM (srch_wr, srch_wdata), and 64 lag periods of 464
       cycles correlate it. The first form, which formed the projected
       reference in every lag period, took 44,653 top cells against the
       bar of 42,000.
     - test=spacing, test=narrow_cancel, test=low_channels
       (``+trainings=160``), make model, make search-vectors,
       model/projection_study.py (run records Trainings beside trained
       neighbours at any spacing, Build of release 1.4)
   * - A SWITCH write in the projection's solve left the solver issuing
       into the next search's first prologue pass, and solver or
       write-back products still in the trees could land in its
       accumulators: the next queued carrier's search left the documented
       computation.
     - The solver returns to idle whenever its run input falls, and those
       products keep the engine busy until they have drained.
     - make search-vectors (a projected search cancelled at twelve steps
       with another carrier's search behind it, word for word), test=
       cancel_steps (run record Build of release 1.4)
   * - test=switch_cancel trained carrier 0 with CANCEL clear beside a
       closed carrier 6.5 MHz away, so its K check passed or failed with
       the capture's timing.
     - The host keeps CANCEL[2] set beside closed carriers at any spacing
       (interface, Channel switch), and the test does so.
     - test=switch_cancel
   * - A narrowband training between two closed carriers one channel away
       wrote K up to 15% high and now and then a wrong lag: the tones span
       about 99% of such a reference, and the scores rest on the fit's
       rounding.
     - Release 1.4: the search compares the tones' single fits with the
       window's energy before it solves and uses no tone when they take
       4/7 of it (datapath chapter, Narrowband test). Such a training then
       rests on the closed carriers' cancellation, which holds the bounds
       only while they keep the plant's values (README, Closed and open).
     - test=narrow_adjacent in the sign-off, make model (a narrowband
       training one channel apart on each carrier), make search-vectors
       (a narrowband trainee one channel apart), model/narrowband_study.py
       (run record Build of release 1.4)
   * - On channels 0 to 3 a training now and then applied a lag 2 off: the
       down-converter's mixing image holds most of an open carrier's
       captured feedback there, and the window's edges leak it into every
       lag's sum.
     - Release 1.4: the write-back passes the projected reference and the
       lag periods the feedback through ``rnd(a + c, 1)`` of the words
       either side (datapath chapter, Search low-pass); RETRAIN 32,729.
     - test=low_channels (lag within 1 and K within 3% in every training),
       make model (ten trainings on channels 0 to 3), make search-vectors
       (run record Build of release 1.4)
   * - test=low_channels failed after test=resets or test=modem in one
       run: both leave the bench's distinct flag set, which feeds every
       carrier random words.
     - The bench clears the flag where it sets up the closed carriers'
       streams. The design was not at fault.
     - test=resets followed by test=low_channels in the sign-off


Collision cases
---------------

Every case in which two requests meet on one address or resource was worked
through the RTL at 70d516c, and the outcomes are given in the chapter Ports
and registers. The cases below give an outcome that is unsafe or breaks a
stated figure. The RTL was changed for C1 and C2 after release 1.0 (Late
changes), and C3 and C4 are described as built.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A SWITCH_c write while carrier c's capture runs does not stop the
       capture. If the old capture ends at the edge that issues the new
       cap_start or at the edge after, its cap_done rises after the
       sequencer has seen cap_done low, and the sequencer queues the carrier
       while the new capture still runs. The search's reads of the first
       lags are then not performed and score stale srch_data, which can
       give a wrong lag and phase that pass the validity test and are
       written back.
     - serious
     - The sequencer reads cap_done only from the fourth clk_qtr edge
       after cap_start, by which the carrier has restarted the capture
       (Late changes). The host rule of the 1.0 specification is dropped.
     - test=capture_end: second switch 100, 300, 430 to 445, 524, 525 and
       700 clk_qtr cycles after the first capture started (L0 = 10). On
       the 1.0 RTL it failed at 437 and 438 and at no other delay
       (runs/chan_seq_collisions.rst)
   * - C2
     - A carrier in APPLY waits for the setup and apply engine behind
       lower-numbered carriers' setups (19 clk_qtr cycles each). One setup
       ahead adds up to 38 clk_half cycles to the retraining, which then
       exceeds 32,768/SEARCH_LAGS + 128 (25 cycles of margin at
       SEARCH_LAGS = 1).
     - minor
     - Applies go ahead of setups and retries, and a setup that has not
       begun its LOAD burst gives way to a waiting apply (Late changes).
       The wait is then at most 16 clk_half cycles.
     - test=apply_wait: setups of carrier 0 at 0, -1, -6 and -11 clk_qtr
       edges from the end of carrier 3's search, and of carriers 0 to 2
       across it. The 1.0 RTL exceeded the bound in four of the five
       (runs/chan_seq_collisions.rst)
   * - C3
     - RESULT_c[30] and [21:0] are written at the end of every search, also
       an invalid one and one whose end coincides with a cancelling
       SWITCH_c write, and are not cleared at W. With valid at 0 the host
       can't tell a failed training from a cancelled one or from the
       previous switch.
     - minor
     - Open. The fields are described as they are built.
     - no run
   * - C4
     - The setup and apply engine serves setups and retries lowest carrier
       number first. A host that rewrites SWITCH of a lower carrier more
       often than every 19 clk_qtr cycles holds the higher carriers in READ
       or at the end of RETRY. Since the fix of C2 an apply is not held.
     - minor
     - Open. A host rule, given in the chapter Ports and registers (Shared
       resources).
     - no run


Carrier release phase
---------------------

The top releases every carrier one clk_dsp edge after a clk_qtr edge (e6 in
the chapter Ports and registers, Release), and the reset values of the
carrier's phase reference (dsp_phase 1, half_phase 0, the two toggles and their
samples 0) match that release. For any other release the samples of qtr_toggle
and half_toggle are meant to correct dsp_phase and half_phase. test=resets
resets two carriers of the bench's own together, releases one at e6 and the
other at each other clk_dsp edge of the same clk_qtr cycle, and compares every
port in every cycle. With Q the clk_qtr edge before the release:

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 30

   * - release after
     - first edge
     - dsp_phase before it is right
     - ports against the release after Q + 1
   * - Q
     - Q + 1
     - wrong after Q + 1 and Q + 2 (2 and 3). The clk_half edge Q + 2 sets 3
       at Q + 3, which is right
     - the same, driven from the first clk_qtr edge Q + 4
   * - Q + 1 (top)
     - Q + 2
     - right from the first edge
     -
   * - Q + 2
     - Q + 3
     - wrong after Q + 3 and Q + 4 (2 and 3). No clk_half edge comes before
       Q + 4, so qtr_toggle alone corrects it, at Q + 5
     - the same when driven from 8 clk_qtr cycles after Q + 4. A reference
       sample at Q + 4 differs (tx_data, 1 LSB in 17 cycles)
   * - Q + 3
     - Q + 4
     - wrong after Q + 4 (2), corrected at Q + 5
     - as for Q + 2

A carrier released after the clk_half edge Q + 2 also has one clk_half edge
less behind its feedback NCO, whose digit registers reset to 0, so its first
feedback samples differ. That is the later start, not the phase, and the bench
holds fb_data at 0 until both NCOs have filled.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A carrier released two or three clk_dsp edges after a clk_qtr edge
       still has a wrong dsp_phase in the clk_dsp cycle after its first
       clk_qtr edge, because the correction from qtr_toggle reaches
       dsp_phase one clk_dsp edge after that edge. The reference
       interpolator takes tap 0 from the sample port only when dsp_phase is
       0, so a reference sample at that first clk_qtr edge loses its newest
       tap in its first interpolated output. half_phase is wrong in the
       first clk_half cycle after that edge too, where no LOAD or capture
       can be active yet. The comment of the PHASE REFERENCE block says that
       any release is corrected by the first clk_qtr edge. It holds from the
       clk_dsp edge after it.
     - minor
     - Open. The top releases only after Q + 1, so no RTL change.
     - test=resets with +release_early, which fails at the releases after
       Q + 2 and Q + 3 (a listed miss, not in the sign-off runs)

Two carrier mutants of the sign-off draw act only here. Mutant 106 (half_toggle
never toggles) loses the correction by half_toggle, which acts only for the
release after Q, and test=resets catches it there. Mutant 95 (export_i_on
loaded at the ends of beats 3, 0 and 1 instead of beat 2) has no input sequence
at the carrier's ports that shows it:

* export_i_on is a clk_dsp register, loaded with exporting (cancel_on and mode
  not MODE_OPEN), and its only reader is cancel_out at the end of beat 0.
* cancel_on and mode are clk_qtr registers. They change only at a clk_qtr edge,
  which ends beat 3, or by rst_n, which clears export_i_on and cancel_out at
  the same time.
* With dsp_phase right, the design loads exporting at the end of beat 2 and the
  mutant last loads it at the end of beat 3 before the read, that is at the
  clk_qtr edge, where it takes the value from before the edge. Both load it in
  the same clk_qtr cycle, so cancel_out gets the same value.
* dsp_phase is right from the clk_dsp edge after the first clk_qtr edge after
  any release (table above). Until the second clk_qtr edge exporting is 0,
  because cancel_on and mode reset to 0 and are written only through
  write_port, a clk_qtr register that also resets to 0. Both values of
  export_i_on are 0 until then.

This holds for every clock sequence that the interface allows (every clk_qtr
edge a clk_dsp edge, clk_half on every second and clk_qtr on every fourth). The
sign-off proof did not decide it, and the mutant is counted as a survivor.
