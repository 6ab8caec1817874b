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
     - Open. The specification gives the neighbour cancellation bit-exactly
       (datapath chapter, Neighbour cancellation). In the model it brings the
       amplitudes within 0.5%, but every loop then acts on the composite
       error and adjacent carriers still reach the output limit (chapter
       Carrier spacing). Not built in the RTL.
     - test=adjacent (fails, listed)
   * - R2
     - The 448-sample window spans a quarter period of a neighbour 25 kHz
       away, so a neighbour that keeps transmitting during a training biases
       the measured phase by tens of degrees, and the loop then closes on a
       wrong angle.
     - serious
     - Open. The captured feedback is corrected, but the closed neighbours
       suppress the training carrier's own content, and the model writes
       back phases 966 to 1,155 LSB off against a bound of 546. Not built in
       the RTL.
     - test=adjacent (fails, listed)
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
       test=envelope_lag, which fails (listed): on a narrowband reference
       j* still scatters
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
