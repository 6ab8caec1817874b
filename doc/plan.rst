=========================
Odihamo-CLL specification
=========================

Odihamo-CLL linearizes the four transmit carriers of one transmit path in the
radio unit's front-end ASIC. Each carrier closes its own Cartesian loop. The
reference from the modem is interpolated from 2.7 to 43.2 MS/s, the 12-bit
real feedback from the ADC is down-converted at 86.4 MS/s with the carrier's
own NCO and decimated by two, and a high-gain proportional-integral filter
drives an interpolator by four and an up-converter to real IF at 172.8 MS/s.
The four carriers are summed into the 14-bit DAC word. After a channel switch,
a phase search correlates a captured reference against the captured feedback
at 64 lags and sets the rotation of the feedback NCO.

We build the block in IHP SG13G2 from SystemVerilog, synthesize it with
OpenROAD-flow-scripts and lay it out with our own Tcl stages. It closes at
172.8 MHz at the slow corner (1.08 V, 125 C). The block has two levels and
nine 512x32 SRAMs (RM_IHPSG13_1P_512x32_c2_bm_bist). The build of release 1.2
synthesizes to 204,281 cells (four carriers of 41,067 and a top of 40,013),
against the plan's estimate of about 82,000 (Levels).

Everything seen at the ports and in the registers is specified in the chapter
Ports and registers, and the bit-exact arithmetic of a carrier in the chapter
Carrier datapath below. These notes cover the structure, the clocks and
resets, the floorplans and the timing budgets.

Levels
======

.. list-table::
   :header-rows: 1
   :widths: 14 24 14 14 34

   * - level
     - placed
     - cells in synthesis, release 1.3 build
     - planned cells
     - SRAMs
   * - cll_carrier
     - 4 times, u_carrier0 to u_carrier3
     - 41,067, as in release 1.2 (release 1.1: 40,685, release 1.0: 39,935)
     - 17,000
     - 2, reference and feedback capture (u_sram_ref, u_sram_fb)
   * - cll_top
     - once
     - 44,009 (release 1.2: 40,013, release 1.1: 40,150)
     - 14,000
     - 1, channel table (u_chan_table)

Cells in synthesis are the logic cells of each level's synthesis report in
the build of release 1.3 (build/cll_carrier/synth_stat.txt of the carrier's
RTL, unchanged since 8a4c3a7, and build/cll_top/synth_stat.txt of 48af6ca,
SRAM macros and carrier instances aside). They include the buffers that synthesis leaves; sign-off's
size check, which sets buffers and ties aside, counts 38,911 for the carrier
(38,579 in release 1.1). The whole block is 4 × 41,067 + 44,009 = 208,277
cells in synthesis, 2.5 times the plan's estimate of about 82,000
(4 × 17,000 + 14,000). The estimate was off most in three places: the
neighbour cancellation, added after the plan (13,935 cells in each carrier's
u_cancel, 55,740 in the four, and 2,594 at the top in u_gain_estimate and
u_cancel_sum); the search (22,849 against
4,500, with its products and score unit pipelined for clk_half and its
filter, Design review, Late changes); and the carrier's arithmetic units (loop filter 5,657 against 2,500, up-converter with the transmit NCO
5,610 against 2,600, reference interpolator 6,049 against 4,000). The unit
tables below give each unit's figure.

SEARCH_LAGS, the number of lags scored in parallel, is the one sizing
parameter (1 or 2, in cll_pkg). Release 1.0 sets it to 1, and CAPABILITY
reports the build value. Both levels have the modes func and shift.

Units
=====

Carrier, in data-flow order:

.. list-table::
   :header-rows: 1
   :widths: 26 18 42 14

   * - unit
     - clock
     - function
     - cells in synthesis, release 1.2 and 1.3 builds
   * - cll_ref_interp
     - clk_qtr
     - reference I/Q 16+16 bits, 2.7 to 43.2 MS/s, 16-phase polyphase with
       time-shared multipliers
     - 6,049 (planned 4,000), with the coefficient ROM (193)
   * - cll_nco (feedback)
     - clk_half
     - 32-bit accumulator, phase offset (the adaptive rotation), sine and
       cosine
     - 2,125 (planned 1,200), with its two sine ROMs (724 and 712)
   * - cll_downconv
     - clk_half
     - 12-bit real feedback times cosine and sine, to I/Q
     - 2,241 (planned 1,000)
   * - cll_decim2
     - clk_half to clk_qtr
     - 7-tap half-band, 86.4 to 43.2 MS/s
     - 1,486 (planned 1,500)
   * - cll_loop_filter
     - clk_qtr
     - error, PI with channel gain, output limit, open-loop mode, freeze on
       sum_clip, all in one clk_qtr cycle
     - 5,657 (planned 2,500)
   * - cll_interp4
     - clk_half, clk_dsp
     - two 7-tap half-band stages, 43.2 to 86.4 to 172.8 MS/s
     - 2,726 (planned 3,000), two half-band stages of 1,363
   * - cll_nco (transmit), cll_upconv
     - clk_dsp
     - I cos minus Q sin to real IF, 16-bit tx_data
     - 5,610 (planned 2,600): NCO 670 with its ROMs (733 and 733), up-converter 3,474
   * - cll_capture
     - clk_qtr, clk_half
     - 512 reference and 512 feedback samples into the two SRAMs, read port
       for the search
     - 199 (planned 1,200)
   * - cll_cancel
     - clk_dsp, clk_qtr
     - neighbour cancellation: delay line of the loop output, model
       ``K * u(n - L)``, two rotation multipliers shared over the four
       clk_dsp beats with four word registers, residual share and
       low-pass, corrected feedback
     - 13,935 (added with the cancellation, not in the plan; 13,516 in
       release 1.1, 12,603 in release 1.0, which timed two crossings over two cycles, and 9,700
       before the changes that timed it for the layout)
   * - cll_carrier's own logic
     - all
     - the port registers (389 flops), the clock phase flags, 64
       multiplexers, buffers and the SRAM wrappers' ties
     - 1,035 (not a unit of the plan)

Top:

.. list-table::
   :header-rows: 1
   :widths: 26 18 42 14

   * - unit
     - clock
     - function
     - cells in synthesis, release 1.3 build
   * - cll_clkgen, cll_rstgen
     - all
     - divider gates, scan clock multiplexers, adc_phase, reset
       synchronizers
     - in the top's own 745 (planned 150); the carriers' four reset
       synchronizers 4 × 6
   * - cll_modem_if, cll_async_fifo
     - clk_bb, clk_qtr
     - registered bb_ready, holding register, four 8-word FIFOs, reference
       scheduler, underflow and stall counters
     - 6,597 (planned 3,100)
   * - cll_ctrl_if
     - clk_cfg, clk_qtr
     - request/acknowledge front end and its crossing
     - in the top's own 745 (planned 400)
   * - cll_regs
     - clk_qtr
     - register bank, carrier register copies, interrupt, carrier
       configuration bus
     - 4,494 (planned 2,500)
   * - cll_chan_seq, cll_chan_table
     - clk_qtr
     - channel switch sequence, table port
     - 4,105 (planned 1,000; 3,823 in release 1.0, before the fixes of
       findings C1 and C2); the table port is in the top's own 745
   * - cll_search
     - clk_half
     - 64 lags over a 448-term window, one lag a period, eight-stage read
       pipeline, sequential score unit, neighbour projection (three prologue
       passes and a solver on the correlation trees)
     - 22,849 in the release 1.3 build with its four filters (planned 4,500;
       18,862 in release 1.2); the neighbour projection of the current RTL
       is not laid out; in the top's synthesis of this tree u_search takes
       24,083 cells and its solver 3,349, and the top 44,653 against the bar
       of 42,000
   * - cll_cordic
     - clk_half
     - iterative vectoring CORDIC, angle and magnitude
     - 2,179 (planned 700)
   * - cll_adc_if, cll_dac_sum
     - clk_half, clk_dsp
     - ADC register and fan-out, tx_data sample registers, four-carrier
       sum with saturation, DAC register
     - cll_dac_sum 419, cll_adc_if in the top's own 745 (planned 500
       together)
   * - cll_gain_estimate, cll_cancel_sum
     - clk_qtr, clk_dsp
     - the cancellation's gain estimate and exports sum
     - 2,155 and 439 (added with the cancellation, not in the plan)

Synthesis keeps a unit as a module of its own from 400 cells up (the flow's
minimum keep size), so cll_clkgen, cll_rstgen, cll_ctrl_if, cll_chan_table
and cll_adc_if are counted together as the top's own 745 cells (planned 1,050
together with cll_dac_sum), beside the channel table wrapper's 2 ties;
cll_dac_sum, with its sum in carry-save rows and carry-select blocks, is a
module of its own at 419.
The top's units add up to 44,009 cells against the 14,000 planned and the
12,850 that the plan's unit table gave; the search alone is 22,849.

The carrier ports follow the plan with one addition, sum_clip. The summer's
clip flag has to freeze all four integrators so that they can't wind up while
the DAC word saturates, and the summer sits at the top, so each carrier needs
an input for it. It is a clk_qtr input, registered at the port like every
other.

Every SRAM, clock gate, clock multiplexer and synchronizer sits behind a
wrapper (cll_sram_512x32, cll_clock_gate, cll_clock_mux, cll_sync2,
cll_reset_sync), and kit cells appear only inside these.

Pipeline and loop latency
=========================

We count the loop latency in clk_dsp cycles from the edge of the top's ADC
register that captures a sample to the edge of the DAC register that launches
the transmit sample carrying it through the centre tap of every filter. This
is the peak of the ADC-to-DAC impulse response, worst over the clk_half and
clk_qtr phases, and the bound is 40 cycles. The 25 kHz channels leave every
rate-change image next to a half-band zero, so 7-tap half-bands with a group
delay of 3 samples are enough. The stage-by-stage count in the datapath
chapter gives 33 cycles on both clk_half phases, which leaves 7. If filters
grow, the first cycles we give back are the top's ADC register (the ADC bus
would then drive the carriers' port registers directly inside the ADC budget)
and the tx_data sample register.

The error and the filter update complete in one clk_qtr cycle, from the
registered error inputs to the registered loop output, so pipelining can't
absorb the converter budgets. The modem FIFOs sit ahead of the reference
interpolator and never enter this path.

The testbench's workload run measures the latency to the impulse-response
peak on both phases and reports it as loop_latency_cycles.

.. include:: datapath.rst

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 54

   * - clock
     - period
     - source
     - logic
   * - clk_dsp
     - 5.787 ns
     - pin
     - second interpolator stage, transmit NCO, up-converter, summer, DAC
       register
   * - clk_half
     - 11.574 ns
     - clk_dsp / 2
     - ADC register, feedback NCO, down-converter, decimator, first
       interpolator stage, capture SRAMs, search, CORDIC
   * - clk_qtr
     - 23.148 ns
     - clk_dsp / 4
     - reference interpolator, loop filter, capture control, register bank,
       sequencer, channel table, FIFO read side
   * - clk_bb
     - 10 ns
     - pin, asynchronous
     - modem port, FIFO write side
   * - clk_cfg
     - 20 ns
     - pin, asynchronous
     - control port front end

Divider
-------

The divider sits in cll_clkgen at the centre of the top. Three identical
scan clock gates (sg13g2_slgcp_1) hang on the clk_dsp root. The first is
always enabled and gives the distributed clk_dsp. The second and third are
enabled one cycle in two and one in four by a 2-bit counter on clk_dsp, so
clk_half and clk_qtr are pulse-swallowed copies of clk_dsp with 25% and 12.5%
duty cycle. Every divided edge is a clk_dsp edge, and the three clocks leave
the generator through the same cell type, so the divided clocks carry no
latency of their own and only the trees below the gates need balancing. Each
divided clock is high for half a clk_dsp period (2.89 ns), well above the
SRAM's 0.4 ns minimum pulse.

The gates latch their enable while clk_dsp is low, so the counter value after
one edge decides whether the next edge passes: clk_half passes when the
counter reads 0 or 2 and clk_qtr when it reads 0. The counter has no
asynchronous clear, because a clear between two edges could move a gate's
enable while its latch closes and cut a clk_dsp pulse short. It is cleared
through its D input, so it changes only just after a clk_dsp edge. The clear
asserts with the control reset (see Resets), which is a clk_qtr register, and
is released by the output of the DSP reset synchronizer, which rises just
after e1. While cleared, the counter loads 1, and a register of the clear
holds both gate enables high, so both divided clocks pulse on every clk_dsp
edge up to and including e2. The counter then reads 1 after e1 and 2 after
e2, as it would if it had started at e0, and the DSP logic is released at e5
as before. The enables are functions of registers alone, and once the control
reset is released the clear changes only on clk_qtr edges, so an assertion of
rst_dsp_n between two edges can't move them. From e1 to e5 the clear follows
the synchronizer output, which the pin clears asynchronously, so a pin that
falls again within about five clk_dsp cycles of e0 can reach the counter
between edges. Before the control reset has
asserted, the divider keeps its normal phase, so logic that is still running
never sees a short clk_qtr cycle. adc_phase is a clk_dsp register loaded with
the counter's low bit.

The SDC puts create_generated_clock -edges {1 2 5} (clk_half) and
-edges {1 2 9} (clk_qtr) on the gate outputs. Every path among clk_dsp,
clk_half and clk_qtr is timed single-cycle, with no false path or multicycle.
The one two-cycle group, inside clk_dsp in the carrier's neighbour
cancellation, is given in Timing, Exceptions.

Carrier clock pins
------------------

Each carrier receives clk_dsp, clk_half and clk_qtr on three pins, so every
port on a divided clock has its own clock at the boundary. The three clocks
part at the generator, so the carrier sees them with an arrival spread that
ideal clock pins would hide. We close the carrier with an inter-clock
uncertainty among its three clocks on top of the limits' own (3% of the
capture period for setup, 50 ps for hold):

* setup 0.31 ns, a 0.15 ns window between the three pin arrivals plus 5% OCV
  on both sides of the top's unshared path (generator 0.3 ns and top
  distribution 1.3 ns), 0.15 + 2 × 0.05 × 1.6 = 0.31 ns
* hold 0.36 ns, the same sum plus 50 ps of reserve, because a hold failure
  can't be cured by a slower clock

The top must hold each carrier's three pin arrivals within 0.15 ns at every
corner, which our skew script and the flat timing are there to check. If the window
can't be held, the fallback is to move the swallowing gates into each
carrier, behind one clk_dsp pin and a phase input. We don't start there
because the carrier's timing view would then have to model clocks generated
inside it.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - budget
     - limit
     - split
   * - insertion, pin to any flop or SRAM
     - 4.6 ns
     - pin to generator 0.4, generator 0.3, top distribution 1.3, carrier
       tree 1.5, reserve 1.1
   * - skew within each clock
     - 0.6 ns
     - spread inside one tree 0.2, carrier pins 0.15, top flops against
       carrier flops 0.1, reserve 0.15
   * - skew at the clk_dsp, clk_half and clk_qtr crossing flops
     - 0.6 ns
     - the same split, measured flat by our skew script

Scan mode
---------

In shift, test_mode holds the SCE input of the three gates high and switches
clk_bb and clk_cfg to clk_dsp through clock multiplexers, so every flop shifts
from the clk_dsp pin at 50 MHz. Each multiplexer sits beside its own domain's
logic (clk_bb at the west end, clk_cfg under the control pins), so the
functional trees stay short. The carrier's three clock pins then carry the
same clock. The reset synchronizers are bypassed by test_mode and the reset
pins are held inactive.

Resets
======

Each reset asserts asynchronously and is released synchronously in every
domain it reaches. Where registers that a reset does not clear sample what
it clears on their own clock, its assertion is synchronized as well, so what
they sample changes only on their clock edges. That applies to the control
reset, the FIFO write and read sides and the DSP reset seen by the control
port. We use these synchronizers:

* rst_dsp_n: a standard two-stage reset synchronizer on clk_dsp
  (cll_reset_sync), asserted asynchronously by the pin, then a release
  register that loads the synchronizer output only on clk_qtr edges. The DSP
  logic therefore leaves reset on a clk_qtr edge, six clk_dsp edges after
  the first stage samples the pin high, and always in the same divider
  phase. Each carrier gets its rst_n from one more clk_dsp register near its
  port.
* control reset: the part of the DSP logic that can set up a channel-table
  access (clk_qtr side of the control port, register bank, sequencer, table
  port, search and CORDIC) is cleared by a copy of rst_dsp_n whose
  assertion is synchronized. A separate two-stage synchronizer on clk_dsp
  (cll_sync2, without reset) feeds a table stop register on clk_qtr, which
  holds the SRAM enable low, and one clk_qtr edge later a second register
  asserts the control reset. The control reset is the OR of that register
  and the release register, and the divider clear is the OR of the same
  register and the synchronizer output. Each therefore asserts when the
  synchronized register falls, the other input having fallen already. The
  second register rises only on the clk_qtr edge after a clk_dsp register
  of the DSP synchronizer's output has risen, which is e5, so the control
  reset is released with the release register even when the two
  synchronizers see the pin one clk_dsp edge apart. The divider clear is
  released with the synchronizer output at e1.
* rst_bb_n: two stages on clk_bb. Its input is the pin ANDed with the
  released DSP reset, so a reset on either side resets the FIFO write sides
  and the holding register. bb_ready falls with it at once. The write sides
  and the holding register are cleared by a second two-stage synchronizer
  on clk_bb, without reset, because the FIFO storage samples them. Words
  offered in the two or three clk_bb cycles before that clear are taken
  and discarded.
* FIFO read sides: two stages on clk_qtr without reset, whose input is the
  write side's reset. The read side thus follows every reset of the write
  side two or three clk_qtr edges after the assertion, and is released
  after it. While it is in reset, ref_iq takes zero and the underflow and
  stall events are held low, and the counters are cleared through their D
  inputs. The write side is cleared at least one clk_bb period after the
  assertion, so its pointers' synchronizers can show that clear no earlier
  than the read side's reset synchronizer shows the assertion. The
  reference scheduler that serves the read sides is cleared through its D
  input by the control reset.
* bb_ready: a two-stage copy of the read side's reset on clk_bb. bb_ready
  stays low until the read side is out of reset.
* rst_cfg_n: two stages on clk_cfg. A two-stage synchronizer of the
  released DSP reset on clk_cfg, without asynchronous clear, withholds
  cfg_ack while the DSP logic is in reset. It falls at the second or third
  clk_cfg edge after the assertion, so cfg_ack can still rise at the first
  three edges, for an access that the clk_qtr side completed before the
  assertion. It then carries the whole read word, and the reset clears the
  access's effect as it does for one acknowledged just before.

The control front end's stored address, data and write flag have no reset and
load only while its permit flag is high. The read data on the clk_qtr side
has no reset either, so it holds while cfg_rdata may load it. The flag is cleared by rst_cfg_n and
at each request edge, and set when the port sees the acknowledge of its own
request, or after a reset once the request flag and the synchronized
acknowledge are both low. The acknowledge synchronizer resets to 1, and the
clk_qtr side keeps an access it has seen until it is done, even when the
request falls. The minimum rst_cfg_n length lets such an access finish and
drop its acknowledge before the synchronizer leaves reset, so an access whose
request reached clk_qtr completes there, and a reset on the control side
alone never turns it into a different access.

The channel table keeps its contents through every reset. Its SRAM enable,
write, address and data registers have no reset. The table stop flag holds
the enable low from one clk_qtr edge before the control reset asserts, and
no logic that sets up table accesses is cleared asynchronously, so the
macro's inputs never move between clock edges and an entry is written
completely or not at all. The carriers, ref_valid and ref_iq, the ADC
register, the summer, the DAC register and adc_phase keep their asynchronous
assertion. None of them reaches the table within the few cycles before the
stop, so a reset between two edges is harmless there.

What each reset clears, its minimum length and the first transfer after it
are given in the chapter Ports and registers.

Modem crossing
==============

The modem writes the four carriers' words through one port and one holding
register into four asynchronous FIFOs, one per carrier, of 8 words of 32 bits.
We follow "FIFO (computing and electronics)": the two pointers are counters
that roll over (section "Memory address registers"), each carries one bit
beyond the address so that full and empty differ (section "Calculation via
pointer arithmetic"), and each crosses to the other clock in Gray code
(section "Gray code encoding") through two registers (sections "Asynchronous
FIFO" and "Address synchronization"). With 8 words the pointers are 4 bits.

A reference scheduler on clk_qtr serves carrier c at count 4c of a 16-cycle
frame, so each carrier takes one word every 16 clk_qtr cycles (2.7 MS/s).

The depth follows from the run rule, at most four words in a row to one
carrier. A modem that keeps its data ready is paced by bb_ready, so the FIFOs
run near full. A run of R words to carrier c then blocks the holding register
for up to R of c's slots, and during that time every other carrier pops R
words. To avoid an underflow, each other FIFO must hold R words plus one word
for the refill after the run (holding register, then the write pointer's two
clk_qtr stages, less than one 16-cycle slot), plus one word that the write
side can't yet see as read (its copy of the read pointer lags by two to three
clk_bb cycles, again less than one slot). So the depth must be at least
R + 2 = 6 words. We take 8, the next power of two, which leaves two words of
margin. A longer run shows as counted stalls and underflows and never as
reordered or repeated samples.

The FIFOs sit ahead of the loop, so their fill never changes the loop delay.

Channel switch and search
=========================

A channel-table word holds the starting phase offset φ0 (16 bits), the lag L0
(6 bits, the expected loop delay in 43.2 MS/s samples) and the gain
(10 bits). On a switch, the sequencer loads the NCO words, φ0 and the gain,
opens the loop so that the carrier transmits its scaled reference, and starts
the feedback capture L0 samples after the reference capture. The search
scores the relative lags j = -32 to 31 over n = 32 to 479, reading the
reference SRAM at n and the feedback SRAM at n + j in the same cycle
(srch_ref_addr and srch_fb_addr). The CORDIC gives the residual angle θ at the
best lag j*. The sequencer applies and writes back absolute values, φ0 + θ
(mod 2^16) and L0 + j* clamped to 0 to 63, and closes the loop with the
integrator preloaded so that the output doesn't step.

The two capture SRAMs of a carrier are single-port macros on clk_half, and
the two reads of one search cycle go to different macros, so they never
contend. The capture and the search do share each macro. While a capture
runs, it owns both SRAMs and writes each once per clk_qtr cycle, on the
clk_half edge halfway through the cycle, and a search read in that time is
not performed. The sequencer keeps the two apart: a capture starts only when
the search is not reading that carrier, and a carrier joins the search queue
only when its capture has ended. The loop itself never reads the SRAMs. The
search also writes the reference SRAM, when it puts the projected reference
back before its lag periods (srch_wr), and the same rule keeps a capture away
from those writes.

A search read passes eight clk_half registers before it reaches the
accumulators: the search's strobe and address register, the carrier's port
register, the SRAM, the carrier's srch_data register, the search's data
register, the operand register and the two product stages (the carry-save
sums, then the final adders). The search counts as busy, and blocks a capture
of its carrier and the next search, until this pipeline, the solver's
operations and the write-back's products have drained, which takes up to nine
clk_half cycles after a cancel.

The lag score is normalized. An unnormalized score grows with the feedback
energy in the window, so a reference whose envelope rises over the capture
makes the largest lag win and the trained lag runs away over repeated
switches. The search therefore also accumulates the feedback energy E_j of
each lag window and the reference energy E_ref, and picks the lag with the
largest ``|s_j|^2 / E_j``, compared by cross-multiplication with a sequential
multiplier that works during the next lag's 512 cycles.

A training is used only if it is valid: E_ref must reach a minimum
(TRAIN.energy_min), and the best lag's normalized correlation must be at
least 1/32. Otherwise a switch with a silent reference would overwrite a good
table entry with an arbitrary phase and lag. After an invalid training the
sequencer applies and writes back nothing, closes the loop on the table's φ0,
L0 and gain, marks the carrier's training as failed, and retries the capture
and search after TRAIN.retry clk_qtr cycles until a training is valid or a
new switch cancels it.

Timing:

* three prologue passes of 464 clk_half cycles each, the narrowband test,
  the solver and the write-back of the projected reference (about 2,880
  cycles in all) for the neighbour projection, then one lag per 464 clk_half
  cycles, 450 of them reading the window and a word beyond each end for the
  low-pass, 7 reading reference words for the reference energy (all 448 over
  the 64 lags), and the rest for the pipeline and the lag's magnitude
* retraining, from the search start to the new phase applied, within
  32,768/SEARCH_LAGS clk_half cycles plus 128: the prologue, the solve, the
  write-back, the 64 lag periods, the CORDIC, the peak and validity tests and
  the apply take 32,729 (test=workload) when the setup and apply engine is
  free at the end of the search, 167 cycles inside the bound. The engine
  takes an apply before its other jobs and drops a setup that has not begun
  its LOAD burst, so the apply waits at most 16 clk_half cycles for the rest
  of a burst (32,743, test=apply_wait). The search is built for
  SEARCH_LAGS = 1: the projection uses the one lag's trees, and with
  SEARCH_LAGS = 2 the score unit would also need about 64 cycles more than
  the bound
* one search engine serves the four carriers in the order in which their
  captures end, so with four switches at once the last one waits
  3 × 32,896 clk_half cycles, 1.142 ms at SEARCH_LAGS = 1

The feedback NCO word is derived exactly from the transmit word (twice it,
negated when the feedback spectrum is inverted), and both load on the same
clk_qtr edge, so the two NCOs never drift apart.

The other three carriers stay live while one carrier captures. Their signals
reach the same ADC and are uncorrelated with the captured reference, but the
448-sample window (10.4 us) spans only a quarter period of a carrier 25 kHz
away, so they do not average out. With CANCEL[2] clear nothing removes them,
and a training beside a closed neighbour one channel up wrote back a phase
14 to 20 degrees off (Carrier spacing). At any spacing a training with
CANCEL[2] clear also measures the closed carriers and their loops' answer to
it, so the host keeps CANCEL[2] set on every carrier whenever a carrier may
train beside a closed one (interface, Channel switch). With CANCEL[2] set the open carrier's
feedback has the closed carriers' models taken out, and what the models leave
lies close to a tone at each neighbour's offset. The search fits those tones
to its reference window and correlates what is left against the feedback
(datapath chapter, Neighbour projection). The trained angle, lag and ``K``
then depend only on the trained carrier's path at any spacing, also when
the closed carriers carry the values that their own last trainings wrote
(Carrier spacing, test=adjacent and test=spacing). A narrowband reference
keeps its energy unless a carrier with CANCEL[2] set lies within about
100 kHz, so it trains valid with the lag kept (test=narrow_cancel). Within
about 60 kHz the tones would take most of it, and the search then uses no
tone (datapath chapter, Narrowband test; test=narrow_adjacent). Both streams
pass a short low-pass in the search, which keeps the down-converter's mixing
image out of the lag choice on the lowest and highest channels (datapath
chapter, Search low-pass; test=low_channels).

The lag is found only when the captured reference is wideband. A 25 kHz
channel signal correlates almost equally at all 64 lags, so its best lag is
arbitrary. The search therefore also keeps the lowest score, and applies the
best lag only when the peak is distinct, that is when the best score is more
than four times the lowest. Otherwise it reports j* = 0 with the angle
measured at lag 0, so the stored L0 stays and θ is still applied, and it
marks the lag as kept in RESULT_c. A training reference from the modem, such
as a pseudo-random sequence that fills much of the 2.7 MS/s band, during the
settle time and capture is still needed to find or correct a lag. The exact
rule is in the datapath chapter (Capture and search).

A second switch on a carrier cancels its capture, its queued search or its
running search, which then applies and writes back nothing. A capture starts
only when no search is reading that carrier's SRAMs. A running capture is not
stopped by the cancel, and the new switch restarts it with its own cap_start
about 84 clk_qtr cycles later. The old capture may end just then, so the
sequencer reads cap_done only from the fourth clk_qtr edge after cap_start,
when it belongs to the new capture, and a carrier is never queued while its
capture runs. The register-level sequence, its collisions and their outcomes
are in the chapter Ports and registers.

Carrier spacing
===============

There is no channel filter between the down-converter and the error. The
decimator's half-band passes the whole 43.2 MS/s band, so each carrier's loop
filter sees the other three carriers in its feedback and drives its own output
against them at their frequency offset. With the default settings (GAIN 256,
kp_shift 1, ki_shift 2, nominal plant) the linear loop model still gives a loop
gain of about 0.4 at 0.6 MHz from the carrier, with an uncalibrated phase at
that offset. Closely spaced carriers then push each other's outputs into the
limit and none of the loops settles.

We measured this with the testbench's plant model on the workload set-up
(plant delay 31 clk_dsp, gain 0.25, rotation 0.7 rad, constant references of
magnitude 3,000):

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - channels
     - spacing
     - feedback amplitude (375 when settled)
   * - 216, 240, 272, 296
     - 0.6 to 0.8 MHz
     - 332, 263, 279, 295, still drifting, car_status[1] set on all four
   * - 0, 170, 340, 510
     - 4.25 MHz
     - 368, 375, 351, 349
   * - 60, 188, 316, 444
     - 3.2 MHz
     - 375.0 on all four
   * - one carrier alone
     -
     - 374.9

The first two rows come from a probe run that is not kept in the testbench.
The last two channels of the second row lie 6.4 MHz from 21.6 MHz, where the
down-converter's mixing image also reaches the loop (datapath chapter,
Decimator).

The requirements allow any four 25 kHz channels, adjacent ones included, so
this was a fault of the design and not a rule for its users. The table above
was measured on the RTL without any cancellation, which is still its state
while CANCEL[2] is clear. In that state test=adjacent measured feedback
amplitudes of 117 and 143 against 300 and 250 expected for two carriers one
channel apart, with both loops in the limit, and a carrier trained beside a
closed neighbour one channel up wrote back a phase about 14 to 20 degrees
from the plant's. With the residual split below the run passes. The
workload run keeps its carriers 128 channels (3.2 MHz) apart with the
cancellation off and switches all four together, so that none trains beside
a closed one.

A channel filter in the feedback path cannot serve, because a filter narrow
enough to reject a carrier 25 kHz away adds far more than the 7 clk_dsp cycles
left in the loop latency. We take the other carriers out of each loop's
feedback instead. Three schemes have been worked through in the bit-exact
model. The figures below come from ``python3 model/cancel_study.py`` (run
record Neighbour cancellation study) and ``python3 model/cll_model.py
--study``, with the workload plant, constant references of magnitude 2,400,
2,000, 2,800 and 1,600, and GAIN 256. A case passes when every carrier's ADC
tone is within 3% of its target, drifts by less than 1% between two windows
and no loop reaches the output limit within the two windows. A loop that
reaches the limit while it settles after the close does not fail the case. The compressing PA is a Rapp model
(p = 2) on the composite ahead of the plant. Its Asat of 6000 gives about
0.5 dB compression at the four carriers' peak.

Reference export
----------------

Each carrier exported its reference rotated into the ADC frame, and each loop
subtracted the other three. The loops then act on the composite error of all
closed carriers. Their gain near closely spaced carriers adds up, and equal
and opposite components of two carriers' outputs midway between them cancel
in the summer, so no loop damps them. On channels 0 to 3 all four carriers
stay in the limit at -22.7%, -2.2%, -15.3% and -10.7%, and a training beside
closed neighbours writes back a phase 966 to 1,155 LSB off, because the
open carrier exports nothing and its neighbours drive its content towards
zero.

Transmit export
---------------

Each carrier exported its model ``K * u(n - L)``, and each loop subtracted
the other three. With a linear plant and exact ``K`` and ``L`` the loops
decouple and channels 0 to 3 come within 0.2%. Every loop still corrects the
whole residual, so the residual is corrected four times:

* Under compression each loop settles at ``K * u = ref - D``, so the air
  carries ``sum(ref) - 3D``. At Asat 6000 the carriers come out +24.5% to
  +50.6% with all four limited, at Asat 9000 +2.6% to +3.8%.
* A ``K`` error on all four appears about three times in each carrier:
  +1.6% gives +4.5% to +5.0%, +4.7% gives about +16% and +10.2% gives +37%
  to +40%.
* A lag 10 samples long leaves all four limited (-18.3% to -0.2%).
* A written-back phase of plus and minus 546 LSB gives up to +5.2%.
* Gating the export by MODE fails either way (a held or open neighbour, or
  the LOAD of a switch), and closed neighbours lose their settling during
  every training (up to 172% block error at GAIN 1023).

Residual split
--------------

Each carrier takes its own model plus a share of the residual, the part of
the ADC signal that no model explains (datapath chapter, Neighbour
cancellation). The shares of the carriers that see the same residual add up
to one, so the residual is corrected once. The share depends on spacing: 1/4
for three or four carriers within 100 kHz, 1/2 for two, and for a carrier
alone the whole residual through a low-pass filter with its pole near
54 kHz. While a carrier is in open loop the closed ones run on their models
alone, and the search takes the open carrier's captures through its filter.

The first version had no filter, and a carrier alone took the whole residual
as it came. That version met every case below on channels 0 to 3, but at
3.2 MHz with the PA it gave -0.9% to -0.6% where the plain design gives
0.0%, and with four carriers 8, 16 or 32 channels apart (200 to 800 kHz) at
Asat 6000 no share met 3%. A share of 1/4 gave -4.3% to -1.7%, a share of 1
-3.7% to +5.0%, and of the shares from 96/256 to 320/256 none passed at
400 kHz (best -3.5%). The neighbours' loops there still have closed-loop
gain at the carrier's frequency (0.95 at 200 kHz, 0.77 at 400 kHz and 0.37
at 800 kHz), and they add to its correction with the phase of their loops.
The filter keeps each loop's share within its own neighbourhood. It is not
used with shares of 1/2 or 1/4, because its phase at 25 to 100 kHz would
break the sum of the shares there (not run).

============================================= =========================== ===========================
case                                          residual split              transmit export
============================================= =========================== ===========================
channels 0 to 3, linear                       within 0.0%                 within 0.2%
channels 0 to 3, Asat 9000                    within 0.0%                 +2.6% to +3.8%
channels 0 to 3, Asat 6000                    -0.2% to -0.0%              +24.5% to +50.6%, limited
four carriers 100 to 800 kHz apart, Asat 6000 -2.1% to +1.0%
3.2 MHz, Asat 6000                            within 0.0%
channels 0, 1, 128, 129, Asat 6000            -0.3% to -0.2%
channels 0, 1, 2, 128, Asat 6000              -0.8% to -0.1%
K +1.6%, +4.7%, +10.2% on all                 within 0.2%                 +5.0%, +16.2%, +39.9%
K -10.2% on all                               +0.2% to +0.3%
K +10.2% on all, Asat 6000                    -0.4% to -0.1%
K ±10.2% on all, 3.2 MHz                      within 0.0%
lag +1, +5, +10 on all                        within 0.0%, settled by 243 +10: limited
lag +20 on all                                within 0.0%, settled by 405
PHASE ±182 LSB on all                         -0.1% to +0.3%              up to +1.6%
PHASE ±546 LSB on all                         -0.3% to +0.9%              up to +5.2%
PHASE ±2000 LSB on all                        up to +3.3%, fails          up to +26.9%, limited
neighbour held, or open                       within 0.0%                 within 0.1%
neighbour switches channel                    neighbours 0.0%             to 33% block error, limited
training beside closed neighbours             phase -7 to +19 LSB         -1 to +29 LSB
training, GAIN 1023, level 4000               neighbours 4%               neighbours to 172%
============================================= =========================== ===========================

The residual split's column was taken again from ``python3
model/cancel_study.py`` on the model of release 1.1, in which the shares and
the low-pass take the residual one loop sample late (datapath chapter,
Schedule); the other columns are release 1.0's.

The plain design fails at every spacing from 50 to 800 kHz in this set-up
with loops in the limit. The residual split meets the bounds there, from 2
to 32 channels apart, with the linear plant, at Asat 9000 and at Asat 6000
(worst -2.1% at 200 kHz under compression).

The residual split is built, and the datapath chapter gives it bit-exactly.
``make model`` checks it on channels 0 to 3 with and without the PA, on
channels 0, 8, 16 and 24 and at 3.2 MHz with the PA, in trainings alone
and beside one and three closed neighbours against a bound of 180 LSB, and
in eight retrainings in turn that keep every trained value one channel,
200 kHz and 1 MHz apart, in a narrowband training 200 kHz from its
neighbours and one channel from them on each carrier, and in trainings on
channels 0 to 3, against 546 LSB, a lag within 1 and K within 3%. Its
self-test with a share of 1 on every carrier fails the PA case, with the
neighbour projection off (release 1.2's search) the retrainings, without the
narrowband test the narrowband trainings one channel apart, and without the
search's low-pass ten trainings on channels 0 to 3. The RTL
matches the model word for word in the cancellation vectors (test=workload),
and test=adjacent runs it with the linear plant of the bench:

============================================= ============================= ==============================
case (test=adjacent)                          measured                      bound
============================================= ============================= ==============================
channels 240 to 243, feedback amplitude       299.9, 249.9, 349.9, 199.9    300, 250, 350, 200 within 3%
same, DAC amplitude                           1199.5, 999.6, 1399.5, 799.4  1200, 1000, 1400, 800 within 5%
same, drift between two windows               0.0 on all four               1% of the feedback amplitude
same, limit, freeze and clip                  none                          none
carrier 1 retrains beside 0, 2 and 3 closed   phase 1 LSB off, lag 16,      546 LSB, lag within 1, K 3%
                                              K 128
closed carriers during that training          no limit or freeze            none
all four retrain in turn, eight trainings on  9 to 160 LSB off, lag 16,     546 LSB, lag within 1, K 3%
words within 900, every trained value kept    K 127 to 128
closed carriers during those trainings        no limit or freeze            none
the four afterwards, feedback amplitude       299.1, 249.8, 349.8, 199.9    within 3%
the same 40 channels apart (test=spacing)     worst 58 LSB, lag 16, K 126   546 LSB, lag within 1, K 3%
                                              to 128, no limit
the same 8 channels apart (test=spacing)      worst 101 LSB, lag 16, no     546 LSB, lag within 1, K 3%
                                              limit
3.1 kHz phasor, 8 channels apart              valid, lag kept, 20 LSB off   valid, L0 kept, 546 LSB
(test=narrow_cancel)
3.1 kHz phasor one channel apart, each        valid, L0 kept, 1 to 46 LSB   valid, L0 kept, 546 LSB, K 3%
carrier, two plans (test=narrow_adjacent)     off, K 127 to 129
carrier 1 on channels 0 to 3, ten trainings   rms 25 LSB, worst 47 LSB,     546 LSB, lag within 1, K 3%
(test=low_channels, seed 17)                  lag 16, K 127 to 129
200 retrainings one channel apart             worst 657 LSB (1 beyond),     546 LSB, lag within 1, K 3%
(+trainings=200, outside the sign-off)        lag 15 to 17, K 122 to 136
                                              (5 beyond 3%)
160 trainings on channels 0 to 3              worst 375 LSB, lags 14 to 17  546 LSB, lag within 1, K 3%
(+trainings=160, outside the sign-off)        (one 2 off), K 127 to 129
64 retrainings a plan 40 and 8 channels       worst 132 and 144 LSB, lag    546 LSB, lag within 1, K 3%
apart (+trainings=64, outside the sign-off)   16, K 126 to 130
============================================= ============================= ==============================

The references are constant phasors of 2,400, 2,000, 2,800 and 1,600 at 20,
130, 240 and 350 degrees, every carrier has CANCEL 6 (on, 1/4), K 128 and L
16 from the host, and the training runs on a pseudo-random reference while
the neighbours carry 25 kHz channel signals. In the retrainings the
neighbours keep their constant references, and every carrier keeps the K, L
and PHASE that its own last training wrote, from a table entry within 3000
LSB and 2 samples of the plant's. With release 1.2's search the third of
these trainings wrote K 118 and a phase 1,361 LSB off, and later ones ran away
to K 1,023 and phases 30,597 LSB off with the closed carriers limited (run
record Trainings beside trained neighbours); with release 1.3's search
filter test=spacing ran away in the same way 200 kHz and 1 MHz apart and
test=narrow_cancel never finished its switch (run record Trainings beside
trained neighbours at any spacing). The figures above are the sign-off
bench of this tree's RTL and, for the runs outside the sign-off, the same
bench binary (run record Build of release 1.4). The bench has no
PA model, so the compression cases of the table above rest on the model
alone.

Note that the study drives the carriers with constant references at their
channel centres and measures the carrier tones. It does not measure the
in-band error of modulated carriers under the PA, spacings between 800 kHz
and 3.2 MHz other than the plain design's, or PA models other than the Rapp
model.

Floorplan
=========

Utilization is the area of the standard cells and SRAMs over the core area
available to them. Area figures below rest on an estimated mean cell area and
are replaced by the synthesized area, from which our floorplan scripts size
both levels.

Carrier
-------

We assume a mean cell of 20 um² (estimate). A fifth of the cells being scan
flops (sg13g2_sdfrbpq_1, 63.5 um²) and the rest averaging 9 um² gives that
figure.

* cells 17,000 × 20 = 340,000 um² (estimate)
* SRAMs 2 × 416.64 × 191.34 = 159,440 um²
* core at 54%, 499,440 / 0.54 = 924,900 um²
* core at 1.6:1, width √(924,900 / 1.6) = 760.3 um, so 760.32 um (1,584
  sites of 0.48 um), height 321 rows of 3.78 um = 1,213.38 um
* die, with margins of 4.80 um (10 sites) east and west and 7.56 um (2 rows)
  north and south, 769.92 × 1,228.50 um (estimate)

The same rule on the synthesized carrier of release 1.2 (the floorplan
stage's report of the build of runs/cll_carrier_build_1_2.rst):

* cells 553,911 um² after scan insertion, SRAMs 159,440 um²
* core at 54%, 713,351 / 0.54 = 1,321,020 um²
* core at 1.6:1, width √(1,321,020 / 1.6) = 908.6 um, so 908.64 um, and
  height 384 rows of 3.78 um = 1,451.52 um
* die 918.24 × 1,466.64 um = 1,346,728 um², within the outline goal of
  1,360,000 um² (release 1.0's 909.60 × 1,451.52 um and 3% for the
  cancellation's single-cycle retiming; release 1.1's die was 916.80 um
  wide)

The top's band holds its cells and SRAM at 55%. The specification's 52% is
the least utilization; the outline goal binds above it. On release 1.4's
synthesis and carrier (the floorplan stage of runs/cll_build_1_4.rst) the
rule gives a band of 92 rows, 347.76 um, from 636,620 um² of cells and
79,720 um² of SRAM, a core of 3,739.20 × 1,818.18 um and a die of
3,748.80 × 1,833.30 um = 6,872,697 um², 2.04:1, with 20.16 um channels
between the carriers, within the outline goal of 6,888,000 um² (release
1.0's 6,686,612 um² and 3%). At 52% the same cells take 97 rows and a die
of 6,943,547 um², over the goal; release 1.3's die was 6,876,262 um² at
52%. Keeping
2:1 with these carriers would take a band of about 389 um, 49% full.

The two capture SRAMs stand back to back at the south-west corner in R0 or MX
only, because their signal pins lie along one long edge on Metal2. u_sram_ref
is in R0 with its pins facing a strip of 11 rows (41.6 um) along the south
edge, and u_sram_fb sits above it in MX with its pins facing the loop logic.
Each pin edge thus faces at least 40 um of rows. Rows stop 10 um from every
SRAM edge, and the gap between the two SRAMs holds no rows. The stack rises
41.6 + 10 + 191.34 + 4 + 191.34 + 10 = 448.3 um from the core's south edge
and is 416.64 + 10 = 426.6 um wide, which leaves 333.7 um of rows east of it
and about 765 um of full-width rows above it.

The ports lie on the north edge within 330 um of the west corner (in R0), on
Metal2 and Metal4 alternately. There are 272 of them with the neighbour
cancellation and the search's write-back. At one pin every three tracks
(1.44 um) they would span 271 × 1.44 = 390.2 um, from 9.6 um to 399.8 um,
which is too long. The register group (37 ports), the search group (116
ports) and the cancellation group (33 ports) therefore go at two tracks
(0.96 um), which gives 88 × 1.44 + 183 × 0.96 = 302.4 um, from 9.6 um to
312.0 um, with pins on one layer 1.92 um apart inside those groups. The pin script places them so, and the carrier's detailed route
reaches every pin. The pin order is kept in one file,
flow/cll_carrier.pins, which the carrier's pin script reads and the top uses
for its routing plan.

The datapath runs from the ports south and back. The feedback and reference
paths lie next to the ports, the loop filter in the middle, and the
interpolators and up-converter return toward the tx_data pins. The capture
logic sits between the loop filter and the SRAM stack, and the srch_data port
registers beside the ports.

Top
---

The top is a rectangle with the converter edge east, the modem west and the
control port north. The four carriers stand in a row along the south with
plain 20 um channels, u_carrier0 and u_carrier1 in R0 and u_carrier2 and
u_carrier3 mirrored (MY). Mirroring brings the port spans of u_carrier2 and
u_carrier3 to their east corners, so the centre of the band above them is
free of ports. Along the north edge the top's logic fills a band in
data-flow order: the modem interface and FIFOs at the west end beside the
modem pins, the control front end under its pins on the north edge, the
register bank, sequencer, clock generator, search and CORDIC at the centre,
and the ADC register, summer and DAC register at the east end beside the
converter pins.

::

   north: control pins, clk_dsp, rst_dsp_n, test pins
   +--------------------------------------------------------------------+
   | modem if [table SRAM] ctrl  regs  seq  clkgen  search    adc  dac  |
   | FIFOs    [MX, pins N]                                     summer   |
   +--------------+--+--------------+--+--------------+--+--------------+
   | u_carrier0   |  | u_carrier1   |  | u_carrier2   |  | u_carrier3   |
   | R0           |  | R0           |  | MY           |  | MY           |
   | ports NW     |  | ports NW     |  | ports NE     |  | ports NE     |
   | SRAMs SW     |  | SRAMs SW     |  | SRAMs SE     |  | SRAMs SE     |
   +--------------+  +--------------+  +--------------+  +--------------+
   west: modem pins                                east: converter pins

* core width 4 × 769.92 + 3 × 20 = 3,139.68 um, die width 3,159.68 um with
  10 um margins
* carrier port spans (core coordinates) 9.6 to 304.8, 799.5 to 1,094.7,
  2,045.0 to 2,340.2 and 2,834.9 to 3,130.1 um, which leaves 950 um free of
  ports at the centre

Top utilization is the top's cells and SRAM over the core less the carrier
outlines and channels. The carriers and channels span the full core width, so
that area is the band, and the band height h follows from the measured area:

   h = (A_cells + A_table) / (0.52 × 3,139.68 um)

With 14,000 cells of 21 um² (an estimate a little above the carrier's,
because the FIFO words and register copies make the top richer in flops),
h = (294,000 + 79,720) / 1,632.6 = 228.9 um. We round down to whole rows,
60 rows or 226.80 um, to keep the utilization at or above 52%
(373,720 / (3,139.68 × 226.80) = 52.5%). The die is then
3,159.68 × (1,228.50 + 226.80 + 20) = 3,159.68 × 1,475.30 um, a 2.1:1
rectangle (estimate).

The channel-table SRAM sits at the west end of the band in MX, its back
4 um above the port-free part of u_carrier0's north edge and its pins facing
north. Its east edge is flush with u_carrier0's (the macro placer puts it at
359.94 to 776.58 um, die coordinates, 50.3 um clear of the last port of
u_carrier0 at 309.6 um), and its halo meets the channel's, which leaves no
strip of rows that the grid can't reach. Its pin edge must face at least
30 um of rows, so the band must be at least 191.34 + 5 (halo on the pin
side) + 30 = 226.34 um high; the band of release 1.4's floorplan (347.76 um)
leaves 142.4 um.
If the band at 52% can't hold the SRAM, we redesign the floorplan and don't
lower the utilization.

The first plan put the SRAM at the centre, over the port-free corners of
u_carrier1 and u_carrier2. Over the SRAM only Metal5 runs east-west, and the
centre is where most of the top's wires cross (about 690 nets at 1,400 um
against 330 to 480 at the west end, counted from the placed pins). Global
routing kept 121 overflows over the SRAM's west half there after all its
extra rounds (runs/cll_top_route_1.rst); with the SRAM at the west end it had
none (runs/cll_top_route_2.rst).

Each carrier's reset register (u_carrier_reset0 to u_carrier_reset3) is
placed by script within about 50 um of that carrier's rst_n pin, because the
carrier's rst_n budget counts on it (see Carrier port budgets).

Top pins: the modem port (36 signals, clk_bb, rst_bb_n) on the west edge at
the band's height, the converter port (27 signals) on the east edge at the
band's height, and the control port (80 signals, clk_cfg, rst_cfg_n), clk_dsp,
rst_dsp_n and the test pins on the north edge over their logic.

Power grid
----------

* carrier: Metal1 rails on the rows, Metal5 straps and TopMetal1 straps,
  supply pins on TopMetal1. The Metal5 straps repeat every 37.8 um (10 rows),
  less than the 38.8 um height of the SRAMs' Metal4 supply pins, so each SRAM
  supply pin is crossed by its own net at least once.
* top: TopMetal2 straps that cross and join the carriers' TopMetal1 pins, and
  its own TopMetal1 and Metal5 straps over the band.

The static IR-drop limit of 3% (32.4 mV at 1.08 V) is split 1.5% (16.2 mV)
in the carrier and 1.5% at the top, because the drops of the two levels add.
The carrier's own check feeds its TopMetal1 pins along their whole length, so
the drop along those pins between two TopMetal2 crossings is counted at
neither level, and our IR script adds it.

Signals use Metal1 to Metal5 in the carrier and up to TopMetal1 at the top,
with TopMetal2 for power only.

Timing
======

Converter budgets
-----------------

The converters sit across the die, so their delays take 65% of each period.
Inside the block this leaves 11.574 − 7.52 = 4.05 ns (ADC) and
5.787 − 3.76 = 2.03 ns (DAC). Uncertainty (0.35 and 0.17 ns), OCV on the
clock latency (5% of 4.6 ns, 0.23 ns), the register spread (0.3 ns) and a
flop setup or output load of about 0.1 ns (estimate) take the rest down to
about 3.1 ns (ADC) and 1.2 ns (DAC). So the ADC and DAC registers sit at the
east edge, with a clock arrival within 0.3 ns of the mean, and nothing but the
register lies between them and their pins.

The ADC register drives every carrier's fb_data port register directly. The
carriers' tx_data cross up to about 3.5 mm (from u_carrier0's ports) to the
sample registers at the east end, with one carry-save row in front of them,
and the rest of the four-carrier sum and the saturation take the next clk_dsp
cycle into the DAC register.

Carrier port budgets
--------------------

Every carrier port is registered at the boundary, so inside the carrier an
input needs only the wire from the pin to its register and the setup, and an
output the clock-to-output and the pin driver. The long wires are the top's.
We give the outside 60% of the period for inputs and 70% for outputs:

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - clock
     - ports
     - input, outside / inside
     - output, outside / inside
   * - clk_dsp
     - tx_data, scan
     - 3.47 / 2.31 ns
     - 4.05 / 1.74 ns
   * - clk_dsp
     - rst_n
     - 1.74 / 4.05 ns
     -
   * - clk_half
     - fb_data, srch_rd, srch addresses, srch_data
     - 6.94 / 4.63 ns
     - 8.10 / 3.47 ns
   * - clk_qtr
     - ref, configuration, sum_clip, capture
     - 13.89 / 9.26 ns
     - 16.20 / 6.94 ns

rst_n is the exception to the 60% rule. It comes from the top's reset
register for that carrier (u_carrier_reset0 to u_carrier_reset3), which the
top floorplan places within about 50 um of the carrier's rst_n pin, so the
outside part is that register's clock-to-output and a short wire. We give it
30% of the period outside, and the carrier keeps 4.05 ns for a reset tree of
about 2,000 flops. Its release is a recovery check into all three clocks,
with the inter-clock allowance on the clk_half and clk_qtr flops. A reset
register inside the carrier would also give the tree a full cycle, but it
would move the carrier's release one clk_dsp edge later than the release
table in the chapter Ports and registers, so we don't add one.

The tightest is tx_data from u_carrier0. Its 4.05 ns outside cover about
3.1 mm of repeated wire, the sample register's setup, the clk_dsp
uncertainty (0.17 ns), the inter-clock allowance (0.31 ns) and OCV. At a
planning figure of 0.4 ns per mm for a repeated route at the slow corner
(estimate), the wire takes about 1.2 ns. The fb_data fan-out from the east
end to u_carrier0 has 6.94 ns for the same distance. The top's placed timing
replaces these estimates.

Exceptions
----------

Crossings between clk_bb or clk_cfg and the DSP clocks get
set_max_delay -ignore_clock_latency of the source clock's period and
set_false_path -hold. Behind each crossing there is either a Gray-coded
pointer or counter, a synchronized single bit, or data held stable by the
protocol until a synchronized flag has crossed (the FIFO words, the control
port's stored access and its read data). The maximum delay keeps the bits of
one Gray word, or one held word, within a source period of each other.

The customer's requirements (Known risks) and this specification (Clocks,
Divider) time every crossing among clk_dsp, clk_half and clk_qtr as
single-cycle, with no false path or multicycle, and no functional SDC of
either level has such an exception among the three (``make sdc-crossings``
checks both levels' functional SDCs on their netlists). The neighbour
cancellation holds the one two-cycle group, inside clk_dsp: u_cancel's
export words (export_i with export_i_on, export_q) into cancel_out, which
loads each word two clk_dsp cycles after it and only then. The carrier's
functional SDC gives it set_multicycle_path 2 for setup and 1 for hold, which
keeps the hold check at the launching edge, with its reason written beside
it, and the bench probe cll_tb_export_window (``make probes``) checks in
every run that the words hold over both cycles and that cancel_out loads
only on its two edges. Flat timing applies the same group to each carrier.

Release 1.0 also timed the own model from its clk_qtr operands and the
corrected feedback from the back rotation's clk_dsp words over two cycles,
across clocks. Both are single-cycle paths now: the model is a clk_qtr
register read by the rotation's operand registers, and the back rotation's
result goes through a clk_dsp register into a clk_qtr hold (datapath
chapter, Schedule).

The scan path's are the only other exceptions. Its flops select SCD when
scan_en is high and D when it is low (the scan cell's function):

* In ``func``, chain links between clk_bb or clk_cfg and the DSP clocks, or
  between clk_bb and clk_cfg, are false paths to the capturing SCD pins, since
  no flop selects SCD there.
* In ``shift``, the functional D inputs are bounded by the clk_qtr period
  (23.148 ns) with clock latency ignored, and have no hold check, since no flop
  selects D there.
* In ``func``, the top's scan_in ports get 10% of clk_dsp outside the block,
  because they run straight into u_carrier0, whose own budget leaves 60%
  outside it, and carry no data while scan_en is low.

``make sdc-crossings`` holds the functional SDC of both levels to the
single-cycle rule among clk_dsp, clk_half and clk_qtr, and CI runs it after
the top's synthesis. It reads each level's synthesized netlist, and the flat
design that ``make flat-timing`` opens with the carrier's exceptions applied
in every carrier. Each multicycle path, false path, maximum or minimum delay
and clock group is recorded as the SDC is read, and its clocks are taken from
the design: the clocks at a register's clock pins, the clock of a port's input
or output delay, and the fan-in or fan-out of a -through object. An exception
fails when its two ends can lie on two different clocks of the three. One that
can't be judged fails too, for example one without -from or -to, or with an
object that matches nothing. Release 1.0's own model and back rotation groups
fail the check.

Verification
============

The datapath chapter and the Python reference model come before the RTL. The
self-checking top-level testbench is written from these chapters, drives the
four carriers through a plant model that closes the loops, and runs as
named tests (workload, switch, regs, resets, cfg_reset, modem, fullscale,
switch_cancel, envelope_lag, table_reset, adjacent, silent_switch, spacing,
narrow_cancel, narrow_adjacent, low_channels, capture_end, apply_wait,
cancel_steps), grouped into twelve runs. test=narrow_adjacent trains each of
four carriers one channel apart on a 3.1 kHz phasor, on channels 207 to 210
and 254 to 257, and holds every training to valid, L0 kept, 546 LSB and K
within 3%. test=low_channels trains carrier 1 on channels 0 to 3 ten times
against 546 LSB, a lag within 1 and K within 3%; it starts from a fresh reset
at a fixed phase of the three clocks with a fixed seed, so it repeats one
sequence whatever test ran before it in the same run. The longer
forms of test=adjacent, test=spacing and test=low_channels
(``+trainings=N``) run outside the sign-off. The workload run drives all
four carriers at 2.7 MS/s and reports loop_latency_cycles, retrain_cycles
and search_lags. The carrier's sign-off uses the same testbench, observed at
u_carrier0.
