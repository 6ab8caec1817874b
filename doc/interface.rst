Ports and registers
===================

Odihamo-CLL is one block, cll_top, with four cll_carrier partitions inside it.
The modem writes reference samples for the four carriers through the modem
port (west edge), the host programs and watches the block through the control
port (north edge), and the converters sit on the east edge. This chapter gives
everything that can be seen at these ports and in the register map, and the
ports of cll_carrier, at which the partition is verified on its own.

All logic uses rising edges. A count of cycles always names its clock. Where
two clocks are asynchronous, a count is given as a range, and the low end
assumes that the first synchronizer stage catches the signal at the first edge.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 56

   * - clock
     - period
     - source
     - logic at the ports
   * - clk_dsp
     - 5.787 ns
     - pin, 172.8 MHz
     - dac_data, adc_phase
   * - clk_half
     - 11.574 ns
     - clk_dsp divided by 2
     - adc_data
   * - clk_qtr
     - 23.148 ns
     - clk_dsp divided by 4
     - register bank, channel sequencer, FIFO read sides
   * - clk_bb
     - 10 ns
     - pin, asynchronous
     - modem port
   * - clk_cfg
     - 20 ns
     - pin, asynchronous
     - control port

The divided clocks are pulse-swallowed copies of clk_dsp, so every clk_half
and clk_qtr edge is a clk_dsp edge. After reset, clk_half rises on every
second clk_dsp edge and clk_qtr on every fourth, and every clk_qtr edge is also
a clk_half edge. The phase is fixed by the release of rst_dsp_n (see Resets).
clk_half and clk_qtr are not top ports, but they are carrier ports.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 12 54

   * - port
     - dir
     - width
     - clock
     - notes
   * - clk_dsp, clk_bb, clk_cfg
     - in
     - 1
     -
     - must run during every reset and its release. clk_bb and clk_cfg
       may stop between transfers, and the FIFOs then drain into counted
       underflows
   * - rst_dsp_n, rst_bb_n, rst_cfg_n
     - in
     - 1
     -
     - active low, asynchronous assertion
   * - bb_valid
     - in
     - 1
     - clk_bb
     - input delay 4.5 ns
   * - bb_iq
     - in
     - 32
     - clk_bb
     - {I[15:0], Q[15:0]}, two's complement
   * - bb_carrier
     - in
     - 2
     - clk_bb
     - carrier number 0 to 3
   * - bb_ready
     - out
     - 1
     - clk_bb
     - registered, output delay 4.5 ns
   * - adc_data
     - in
     - 12
     - clk_half
     - two's complement, input delay 7.52 ns
   * - dac_data
     - out
     - 14
     - clk_dsp
     - registered, two's complement, output delay 3.76 ns
   * - adc_phase
     - out
     - 1
     - clk_dsp
     - registered, output delay 3.76 ns
   * - cfg_req, cfg_write
     - in
     - 1
     - clk_cfg
     - input delay 9 ns
   * - cfg_addr
     - in
     - 12
     - clk_cfg
     - word address, one 32-bit register per address
   * - cfg_wdata
     - in
     - 32
     - clk_cfg
     -
   * - cfg_ack
     - out
     - 1
     - clk_cfg
     - registered, output delay 9 ns
   * - cfg_rdata
     - out
     - 32
     - clk_cfg
     - registered, valid while cfg_ack is high after a read
   * - cfg_irq
     - out
     - 1
     - clk_cfg
     - registered, interrupt level synchronized from clk_qtr
   * - test_mode, scan_en
     - in
     - 1
     -
     - static in functional mode (both low)
   * - scan_in
     - in
     - 4
     - clk_dsp
     - scan shift only
   * - scan_out
     - out
     - 4
     - clk_dsp
     - scan shift only, low in the RTL until the chains are stitched

Converter port
--------------

The ADC register samples adc_data on every clk_half edge, and the DAC register
launches a new dac_data word on every clk_dsp edge. Input and output delays are
65% of the respective period, which leaves 4.05 ns (ADC) and 2.03 ns (DAC)
inside the block.

adc_phase tells the converter side where the clk_half edges are. It is high
during the clk_dsp cycle that ends on a clk_half edge, so it toggles on every
clk_dsp edge once the divider runs. The ADC side samples adc_phase on each
clk_dsp edge and launches a new adc_data word on every edge at which it sees
adc_phase high. That edge is a clk_half edge of the block, and the word is
captured on the next one, two clk_dsp cycles later.

dac_data is the saturated sum of the four carriers' tx_data, registered twice
at the east end (the four samples, then the DAC register). Its exact value is given in
the datapath chapter. While every carrier is idle (MODE 0), dac_data is 0.

Modem port
----------

A word moves at a clk_bb edge at which bb_valid and bb_ready are both high.
bb_iq and bb_carrier are stored in a holding register at that edge. bb_ready is
a register output that is high exactly when the holding register is empty and
no reset holds the port. After a transfer, bb_ready is low for at least one
cycle. At the next edge the word moves into the FIFO of its carrier, unless
that FIFO is full, and bb_ready rises after that edge. The port therefore takes
at most one word every two clk_bb cycles (50 Mwords/s, against the 10.8
Mwords/s that four carriers at 2.7 MS/s need). Only the values of bb_iq and
bb_carrier at the transfer edge count, so the modem may change them at any
other time.

Each carrier has its own asynchronous FIFO of 8 words. The clk_bb side sees a
FIFO as full when it holds 8 words whose reads it has not yet seen, and its
copy of the read pointer lags by two to three clk_bb cycles.

A reference scheduler on clk_qtr runs a 16-cycle frame and serves carrier c at
frame count 4c. At its slot, carrier c gets one ref_valid pulse with the oldest
word of its FIFO, or with zero when the FIFO is empty. The frame count is 0 at
the first active clk_qtr edge after the DSP release (e9, see Resets), so that
edge serves carrier 0, and carrier c is served at e(9 + 16c) and every 64
clk_dsp edges after. ref_valid and ref_iq load at the edge that reads the
FIFO, and the carrier's port registers take them at the next clk_qtr edge. Each carrier thus
receives exactly one sample every 16 clk_qtr cycles (2.7 MS/s). A word written
into a FIFO can be read from the third clk_qtr edge after the write at the
earliest. The FIFOs sit ahead of the loop, so their fill never changes the loop
delay.

Each carrier receives the accepted words for it in the order of acceptance,
each exactly once. A word is never dropped, repeated or delivered to another
carrier. Zeros are inserted only at underflows. Words still in the holding
register or a FIFO when a reset asserts are discarded (see Resets), except
that a slot at one of the first two or three clk_qtr edges after rst_bb_n
asserts can still deliver the oldest word of its FIFO, whole.

The modem may send the carriers' words in any order, but never more than four
words in a row with the same bb_carrier, and on average one word per carrier
per 2.7 MS/s sample period. A modem that keeps this rule and offers a word
whenever bb_ready is high never causes an underflow on a carrier that has
already received a word. In that case the port paces the modem, and the stall
counters count that pacing. A longer run to one carrier fills its FIFO, the
held word blocks the port, and the other carriers underflow. This shows as
counted stalls and underflows only.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - counter
     - counts
   * - UNDERFLOW_c
     - scheduler slots of carrier c that found FIFO c empty, from the first
       word that FIFO c delivered after its last reset (a carrier without a
       stream is not counted)
   * - STALL_c
     - clk_bb edges at which the holding register keeps a word for carrier c
       because FIFO c is full

Requests at the modem port meet as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - bb_valid high while bb_ready is low
     - no transfer. The modem keeps the word until an edge at which bb_ready
       is high
   * - held word for a full FIFO
     - the word is not written and stays in the holding register, bb_ready
       stays low and STALL_c counts each such clk_bb edge. Words for the
       other carriers wait behind it
   * - write and read of one FIFO at the same time
     - both are performed, because the two sides have their own pointers.
       The read side sees the new word from the third clk_qtr edge after
       the write at the earliest, and the write side sees the freed word two
       to three clk_bb cycles after the read
   * - slot of carrier c with FIFO c empty
     - nothing is read. ref_valid pulses with ref_iq zero, and UNDERFLOW_c
       counts if FIFO c has delivered a word since its last reset
   * - slot less than three clk_qtr edges after a write into an empty
       FIFO c
     - the read side doesn't see the word yet, so the slot is treated as
       empty
   * - slots of two carriers
     - never meet, since each frame count serves one carrier

Control port
------------

The control port is a four-phase request/acknowledge handshake on clk_cfg:

1. The host drives cfg_addr, cfg_write and, for a write, cfg_wdata, and raises
   cfg_req. These stay stable while cfg_req is high.
2. The block performs the access in clk_qtr and raises cfg_ack. For a read,
   cfg_rdata is valid from the edge at which cfg_ack rises until cfg_ack falls.
3. The host drops cfg_req after it has seen cfg_ack high.
4. cfg_ack falls at the first clk_cfg edge that samples cfg_req low. The host
   may raise cfg_req again in the next cycle.

cfg_req must not fall before cfg_ack rises. cfg_rdata is not defined after a
write.

The access runs through the following edges. The request edge is the clk_cfg
edge that samples cfg_req high while the port is idle. The port stores the
address, data and write flag at that edge and holds them until the access is
acknowledged. The request flag is synchronized into clk_qtr by two stages, and
the access edge is the clk_qtr edge after the second stage shows it. A register
write takes effect at the access edge, and a register read returns the value
that the register held just before it. The acknowledge is raised at the access
edge, synchronized into clk_cfg by two stages, and cfg_ack and cfg_rdata are
loaded at the clk_cfg edge after the second stage shows it. A channel-table
access completes two clk_qtr edges after its access edge, or three when the
sequencer takes the table on the access edge (see Shared resources).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - interval (nominal periods, no reset)
     - register
     - channel table
   * - request edge to cfg_ack high
     - 5 to 8 clk_cfg cycles
     - 7 to 12 clk_cfg cycles
   * - cfg_ack high to the next request edge, with cfg_req already high again
     - 8 clk_cfg cycles at most
     - 8 clk_cfg cycles at most

The port becomes idle again once the acknowledge has been dropped in clk_qtr
and seen low in clk_cfg, and a request raised before that waits.

The port carries one access at a time, so two host accesses never meet in
one cycle. A write followed by a read of the same register is performed in
that order, and the read returns the written value. The outcomes at the
port itself are:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - cfg_req raised while the port is not yet idle
     - the request waits and is taken at the first request edge after the
       port becomes idle
   * - cfg_addr, cfg_write or cfg_wdata change while cfg_req is high
     - ignored. The port performs the access with the values at the request
       edge
   * - cfg_req falls after its request edge but before cfg_ack rises (not
       allowed)
     - the access is still performed exactly once, and cfg_ack is high for
       one clk_cfg cycle

A write to a carrier register (0x040 to 0x07F) waits at its access edge for a
cycle in which the sequencer doesn't drive the configuration bus, up to 8
clk_qtr cycles, which adds up to 10 clk_cfg cycles to the figures above. A
SWITCH_c write can wait one clk_qtr cycle (see Second switch on one carrier).

cfg_irq is the interrupt level of the register bank, synchronized into clk_cfg
by two stages, and follows it two to three clk_cfg edges late. Because the
acknowledge takes three to four edges, a write that clears the interrupt is
seen on cfg_irq no later than the cycle in which cfg_ack rises.

Register map
------------

Addresses are word addresses on cfg_addr, and c is the carrier number 0 to 3
(u_carrier0 to u_carrier3), as on bb_carrier. A read of an address that is not
listed returns 0, and a write to it, or to a read-only register, is ignored.
Every access is acknowledged. The reset column gives the value after rst_dsp_n.
rst_bb_n clears only the modem counters, and rst_cfg_n clears no register.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 12 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x434C4C01
     -
   * - 0x001
     - CAPABILITY
     - RO
     - build value
     - [3:0] SEARCH_LAGS (build value, 1 or 2), [7:4] 4 carriers,
       [15:8] 64 lags
   * - 0x002
     - CONTROL
     - RW
     - 0
     - [0] fb_invert, feedback spectrum inverted
   * - 0x003
     - STATUS
     - RO
     - 0
     - [3:0] switch busy per carrier, [4] search engine busy, [5] search
       queue not empty, [11:8] training failed per carrier
   * - 0x004
     - IRQ_STATUS
     - W1C
     - 0
     - [3:0] switch done per carrier, [4] DAC clip, [5] underflow on any
       carrier, [6] stall on any carrier, [7] training failed on any carrier
   * - 0x005
     - IRQ_ENABLE
     - RW
     - 0
     - [7:0], one bit per IRQ_STATUS bit
   * - 0x006
     - CHAN_BASE
     - RW
     - 0
     - [31:0] FCW_TX of channel 0
   * - 0x007
     - CHAN_STEP
     - RW
     - 621378
     - [31:0] FCW_TX step per channel (25 kHz at 172.8 MHz)
   * - 0x008
     - LOOP
     - RW
     - 0
     - [3:0] kp_shift, [7:4] ki_shift, copied to the carrier on every switch
   * - 0x009
     - RETRAIN
     - RO
     - 0
     - [15:0] clk_half cycles of the last training applied at an edge A,
       from the start of its search to its phase write
   * - 0x00B
     - TRAIN
     - RW
     - 0x08000080
     - [15:0] energy_min, minimum reference energy in units of 2^16
       (default 128), [31:16] retry, clk_qtr cycles from a failed training
       to its retry (default 2048)
   * - 0x010 + c
     - SWITCH_c
     - RW
     - 0
     - write: [8:0] channel, starts a switch on carrier c. Read: [8:0]
       channel of the last switch, [12:9] state
   * - 0x014 + c
     - RESULT_c
     - RO
     - 0
     - [15:0] θ, [21:16] j* (signed), [30] lag kept, [31] valid
   * - 0x018 + c
     - UNDERFLOW_c
     - RO, write clears
     - 0
     - [15:0] underflow count, saturates at 65535
   * - 0x01C + c
     - STALL_c
     - RO, write clears
     - 0
     - [15:0] stall count, wraps modulo 65536
   * - 0x020 + c
     - CAR_STATUS_c
     - RO
     - 0
     - [7:0] car_status of carrier c. The carrier registers car_status one
       clk_qtr edge after MODE and the flags change, and a read returns it
       as it was before the access edge
   * - 0x040 + 16c + r
     - carrier c register r
     - RW
     - 0
     - write: forwarded to carrier c (r = 0 to 15). Read: the top's copy of
       the fields of the last value written by the host or the sequencer
       (see Carrier registers)
   * - 0x200 + ch
     - CHAN_TABLE[ch]
     - RW
     - kept
     - [15:0] φ0, [21:16] L0, [31:22] gain, for channel ch = 0 to 511

CAPABILITY reads 0x00004041 with SEARCH_LAGS = 1 and 0x00004042 with 2.
TRAIN is read by the search when it ends (energy_min) and by the sequencer at
the failing edge F (retry), see Invalid training.

Writing 1 to an IRQ_STATUS bit clears it, and a write to a counter clears
it. STALL_c counts in clk_bb and is read through a Gray-coded copy, so it
lags by up to three clk_qtr cycles. UNDERFLOW_c and STALL_c are cleared by
rst_bb_n as well as rst_dsp_n.

Every register is a clk_qtr register, and a host access takes effect at its
access edge. Where the access and the logic meet on that edge, the outcome
is:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - read of a register that the logic changes at the access edge
       (STATUS, RESULT_c, SWITCH_c, counters, IRQ_STATUS, RETRAIN)
     - the read returns the value before the edge
   * - write of a register that the logic reads at the access edge
     - the logic uses the value before the edge. TRAIN.retry is read at
       edge F, TRAIN.energy_min at the last clk_half edge of a search, and
       CHAN_BASE, CHAN_STEP, CONTROL and LOOP during READ and LOAD (see
       Channel switch)
   * - write of 1 to an IRQ_STATUS bit at the edge of its event
     - the bit stays set
   * - write to UNDERFLOW_c at the edge of an underflow
     - the count is 1 after the edge
   * - write to STALL_c at an edge at which new stalls are seen
     - the count after the edge is the number of stalls seen at that edge.
       Stalls within three clk_qtr cycles before the clear can fall on
       either side of it
   * - write to a carrier register while the sequencer drives the
       configuration bus
     - the write waits at its access edge, see Shared resources
   * - write to a carrier register of a carrier whose STATUS busy bit is
       set
     - acknowledged and dropped, and the top's copy is not changed
   * - SWITCH_c write at the edge after edge A of carrier c
     - held for one clk_qtr cycle, see Second switch on one carrier
   * - access to CHAN_TABLE while the sequencer uses the table
     - moved to the next edge, see Shared resources

θ is in units of 2^-16 of a turn, like PHASE. j* is the best relative lag,
-32 to 31, when the search found a distinct peak. Otherwise lag kept is set,
j* reads 0 and θ is the angle measured at lag 0, so the write-back keeps L0.
After an invalid training RESULT_c keeps valid at 0, and its θ, j* and lag
kept fields hold the failed search's result (θ 0, j* -32 and lag kept 0 when
no lag qualified). These fields are written at the end of every search, also
one that ends on the access edge of a SWITCH_c write that cancels it, and a
SWITCH_c write clears only valid. The channel table has no reset value, and the host must write every
entry it will switch to. LOOP resets to 0, and the host sets it before the
first switch (the datapath chapter gives the settings for the nominal plant).

The SWITCH_c state field reads:

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - state
     - name
     - meaning
   * - 0
     - IDLE
     - no switch since reset
   * - 1
     - READ
     - waiting for the table read
   * - 2
     - LOAD
     - writing the carrier's registers
   * - 3
     - SETTLE
     - open loop, waiting 64 clk_qtr cycles
   * - 4
     - CAPTURE
     - capture running
   * - 5
     - QUEUED
     - capture done, waiting for the search engine
   * - 6
     - SEARCH
     - search and CORDIC running for this carrier
   * - 7
     - APPLY
     - writing the result
   * - 8
     - CLOSED
     - loop closed on the channel
   * - 9
     - RETRY
     - training invalid, loop closed on φ0, L0 and gain from the table,
       waiting for the retry

Carrier registers
-----------------

Each carrier has 16 write-only register addresses on its configuration bus.
The host reaches them at 0x040 + 16c + r, and the top keeps a copy of each for
read-back. The copy holds only the fields in the table below, all three PHASE fields
included, and other bits read 0. Reset values are 0. A write that the top
puts on the configuration bus at clk_qtr edge k (the host's access edge, the
edge that ends its wait for the bus, or a sequencer write edge) takes effect
in the carrier at edge k + 2 (Carrier ports).

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - r
     - name
     - fields
   * - 0
     - FCW_TX
     - [31:0] transmit NCO phase increment per clk_dsp cycle, held pending
       until LOAD
   * - 1
     - FCW_FB
     - [31:0] feedback NCO phase increment per clk_half cycle, held pending
       until LOAD
   * - 2
     - PHASE
     - [15:0] feedback NCO phase offset (the adaptive rotation), applied on
       write. [25:16] K, forward gain value/1024, and [31:26] L, model lag
       in loop samples (values below 5 act as 5 and above 32 as 32), for
       the neighbour cancellation
   * - 3
     - GAIN
     - [9:0] unsigned, value/256 (0 to 3.996)
   * - 4
     - MODE
     - [1:0] 0 idle (output 0, integrator cleared), 1 open loop
       (u = sat(GAIN × ref)), 2 closed loop, 3 hold (output and integrator
       frozen). Entering 2 from any other mode preloads the integrator so
       the output does not step
   * - 5
     - LOOP
     - [3:0] kp_shift, [7:4] ki_shift
   * - 6
     - CAP_LAG
     - [5:0] L0, feedback capture word n carries the decimator sample
       L0 + n loop samples after reference word 0 (Carrier ports)
   * - 7
     - LOAD
     - [0] 1 loads both pending NCO words and clears both NCO accumulators on
       the same clk_qtr edge
   * - 8
     - CANCEL
     - [2] on: the carrier exports its model and takes its share of the
       residual, and its trainings use the neighbour projection against the
       other carriers with [2] set. While clear (the reset value) it exports
       zero and takes the whole residual, as in open loop. [1:0] share of
       the residual (0: all of it, low-passed, 1: 1/2, 2: 1/4, 3: none)
   * - 9 to 15
     - reserved
     - writes ignored, the top's copy reads 0

car_status (read as CAR_STATUS_c):

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - bit
     - meaning
   * - 0
     - loop closed (MODE is 2)
   * - 1
     - loop filter output limited, sticky until the next MODE write. A MODE
       write clears it even if the output is limited in the cycle of the
       write
   * - 2
     - capture busy, from cap_start until cap_done
   * - 3
     - integrator frozen by sum_clip, sticky until the next MODE write,
       which clears it in the same way
   * - 7:4
     - 0

Channel switch
--------------

A write of channel ch to SWITCH_c retunes carrier c and retrains its loop.
Each carrier has its own state machine on clk_qtr. They share one setup and
apply engine, which serves one carrier at a time (a carrier in APPLY first,
then the lowest carrier number among those waiting in READ or at the end of
RETRY), and one search engine. W is the access edge of the SWITCH_c write.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - state
     - action
     - duration (clk_qtr cycles)
   * - at W
     - SWITCH_c channel field ← ch, STATUS busy[c] ← 1, STATUS failed[c]
       ← 0, RESULT_c valid ← 0, carrier c leaves the search queue
     - 1 edge
   * - READ
     - read CHAN_TABLE[ch] giving φ0, L0 and gain, and form FCW_TX and
       FCW_FB
     - 11 once the engine takes the carrier, which a free engine does at
       W + 1. Each setup ahead of it adds 19 and each apply 3. An apply
       that falls due in the first 10 edges drops the setup, which starts
       again after the apply
   * - LOAD
     - carrier writes on consecutive edges: MODE = 1, FCW_TX, FCW_FB,
       LOAD = 1, PHASE = φ0, GAIN = gain, LOOP, CAP_LAG = L0
     - 8
   * - SETTLE
     - open loop on the new channel
     - 64
   * - CAPTURE
     - cap_start after the edge that follows the last SETTLE edge, or
       later once the search engine is not reading carrier c, then wait
       for cap_done, which is read from the fourth edge after cap_start on
     - about 513 + L0, at most 513 + L0 + 8
   * - QUEUED
     - wait for the search engine. A free engine starts the search at the
       edge after the carrier enters QUEUED, and the next queued search
       starts at the edge after a search ends
     - 0 to 3 searches
   * - SEARCH
     - 64 lags j = -32 to 31, energies, lag choice and CORDIC, giving θ,
       j*, lag kept and whether the training is valid. At its last edge
       RESULT_c[30] and [21:0] take the new result, valid or not
     - with the apply, at most 32768/SEARCH_LAGS + 128 clk_half cycles
   * - APPLY, valid training
     - edge A: PHASE = {clamp(L0 + j*, 4, 63), K, (φ0 + θ) mod 2^16}
       with K the gain estimate of the best lag (datapath chapter,
       Neighbour cancellation), and CHAN_TABLE[ch] ←
       {gain, clamp(L0 + j*, 0, 63), (φ0 + θ) mod 2^16}. Edge A + 1:
       MODE = 2, RESULT_c valid ← 1, STATUS busy[c] ← 0, STATUS
       failed[c] ← 0, state CLOSED. IRQ_STATUS[c] is set at edge A + 2
     - 2 edges once the engine takes the carrier, which is at most 8
       cycles late (the rest of another carrier's LOAD burst)
   * - APPLY, invalid training
     - edge F: MODE = 2, STATUS failed[c] ← 1, IRQ_STATUS[7] ← 1, state
       RETRY. Nothing else is written
     - 1 edge once the engine takes the carrier, as late as above
   * - RETRY
     - loop closed on the values loaded at LOAD, then one carrier write
       MODE = 1 at edge R and on to SETTLE, CAPTURE, QUEUED and SEARCH
     - R is TRAIN.retry + 2 edges after F, plus up to 57 while the engine
       serves other carriers

FCW_TX = (CHAN_BASE + ch × CHAN_STEP) mod 2^32. FCW_FB = (2 × FCW_TX) mod
2^32, or its two's complement when CONTROL.fb_invert is set. Both load on the
same clk_qtr edge, so the two NCOs never drift apart. The write-back stores
absolute values, so a second switch to the same channel starts from the phase
and lag that the last search found. The gain is written back unchanged.

Carriers closer than 128 channels (3.2 MHz) settle only with the neighbour
cancellation on, because each loop otherwise sees the other carriers in its
own feedback. The host sets CANCEL on every carrier from its channel plan
before the switches (see the cancellation interface below). It keeps
CANCEL[2] set on every carrier at any spacing whenever a carrier may train
beside a closed one; with CANCEL[2] clear, a training also measures the
closed carriers and their loops' answer to it, and is not held to 546 LSB, a
lag within 1 or K within 3%. The sequencer
keeps K and L at LOAD and writes both at edge A of a valid training.

The search finds the lag only from a wideband reference. The modem should
therefore send a training reference that fills much of the 2.7 MS/s band
(a pseudo-random sequence, for example) to carrier c while it is in SETTLE
and CAPTURE. A narrowband channel signal gives no distinct peak, so the
search keeps L0, applies and writes back θ measured at L0, and sets lag kept
in RESULT_c. Such a training can't correct a wrong L0.

With CANCEL[2] set at the start of its search, a carrier's training takes out
of its reference window the part that fits a tone at each other carrier with
CANCEL[2] set, at that carrier's FCW_TX offset, so that the closed
neighbours' residuals don't steer the training (datapath chapter, Neighbour
projection). E_ref, K and the validity test are those of the projected
words. A narrowband channel signal keeps its energy unless a carrier with
CANCEL[2] set lies within about 100 kHz. Where the tones would take most of
it (within about 60 kHz), the search uses no tone, and the training rests on
the closed carriers' cancellation, so it is held to 546 LSB and K within 3%
only while those carriers keep K, L and PHASE close to the plant (datapath
chapter, Narrowband test). Both the reference window and the feedback pass a
short low-pass in the search, which keeps the down-converter's mixing image
out of the lag choice on the lowest and highest channels.

CHAN_BASE, CHAN_STEP, CONTROL and LOOP are read while a switch is in READ and
LOAD. CHAN_STEP is read at each of the first nine edges of the setup, so a
write during READ gives an FCW_TX built partly from the old and partly from
the new step. CHAN_BASE (last edge of READ), CONTROL (FCW_FB write) and LOOP
(LOOP write) are each read at one edge, and a write gives the switch the old
or the new value depending on which side of that edge it falls. The host must
therefore not write them while any SWITCH_c state reads 1 or 2.

Retraining runs from the clk_half edge at which the search engine starts on the
carrier to the PHASE write at edge A, and takes at most 32768/SEARCH_LAGS +
128 clk_half cycles. RETRAIN holds this count for the last training
applied at an edge A. The bound holds for SEARCH_LAGS = 1. With the setup and
apply engine free at the end of the search, RETRAIN reads 32,729
(test=workload). The engine takes an apply before any other job, and a setup
that has not begun its LOAD burst is dropped for it, so an apply waits at most
for the rest of one LOAD burst, 8 clk_qtr cycles (16 clk_half cycles).
RETRAIN then reads 32,743 (test=apply_wait). The search is built for
SEARCH_LAGS = 1 only (datapath chapter, Neighbour projection); the figures
for SEARCH_LAGS = 2 below are those of the requirements' alternative.

The search engine serves carriers in the order in which their captures end.
Captures that end on the same clk_qtr edge are served in carrier order. Each
carrier captures into its own SRAMs, so captures run in parallel and only the
searches queue. A SWITCH_c write never stops the capture or search of
another carrier. With four switches written together, the last carrier waits
for three searches of at most 32768 + 128 = 32896 clk_half cycles each:

* queue wait 3 × 32896 × 11.574 ns = 1.142 ms (SEARCH_LAGS = 1), or
  3 × 16512 × 11.574 ns = 0.573 ms (SEARCH_LAGS = 2)
* SWITCH_c write to loop closed for that carrier, at most
  11 + 57 + 8 + 64 + 584 + 2 = 726 clk_qtr cycles (16.8 µs) plus four
  searches (1.523 ms), about 1.54 ms in all with SEARCH_LAGS = 1

While a carrier waits in QUEUED, it stays in open loop on its new channel.

Invalid training
----------------

A training is valid only if both of these hold at the end of its search:

* the reference energy E_ref of the captured window is at least
  TRAIN.energy_min × 2^16 (with the default 128, E_ref ≥ 2^23, a mean
  ``|ref[n]|^2`` of about 18,700 or an RMS magnitude of about 137 LSB; with
  the neighbour projection, the energy that the projection leaves)
* the best lag's normalized correlation is at least ρ_min = 1/32, that is
  ``|s*|^2 >= E_ref * E_j* / 1024``, and at least one lag has feedback energy

The datapath chapter (Capture and search) gives the exact integer rule. A
silent or very weak reference fails the first test, and a feedback that does
not contain the reference while the rest of the feedback lies outside the
reference's band (a transmitter that is off beside carriers on other
channels) fails the second. The limit is low so that a carrier can train in
open loop beside closed carriers, whose feedback is stronger.

After an invalid training the sequencer applies and writes back nothing. At
edge F it writes MODE = 2, so the loop closes on φ0, L0 and gain as they were
loaded from CHAN_TABLE[ch], and it sets STATUS failed[c] and IRQ_STATUS[7].
The carrier then waits in RETRY for TRAIN.retry clk_qtr cycles (the value at
edge F), asks the setup and apply engine for one write of MODE = 1 (edge R),
and repeats SETTLE, CAPTURE, QUEUED and SEARCH with the same φ0, L0, gain and
NCO words. The retry waits for the search engine like any other switch. This
repeats until a training is valid, which then applies at edge A as usual, or
until a new SWITCH_c write cancels it. STATUS busy[c] stays set through
RETRY, so host writes to carrier c are dropped as in any other busy state.

STATUS failed[c] is cleared at edge A + 1 of a valid training and at the
access edge W of a new SWITCH_c write, and by rst_dsp_n. IRQ_STATUS[7] is set
at every edge F, also on a repeated failure. RETRAIN is not changed at F.
A SWITCH_c write whose access edge is F wins, and F then does nothing.

Second switch on one carrier
----------------------------

A SWITCH_c write cancels whatever earlier switch of carrier c has not reached
edge A before the write's access edge W. The cancelled switch applies
nothing, writes nothing back, leaves RESULT_c invalid and raises no
interrupt. A SWITCH_c write that would reach its access edge at edge A + 1 is
held for one clk_qtr cycle, so the old switch closes (with its interrupt)
before the new one starts. The new switch then runs from READ as usual.
cap_start is issued only when the search engine is not reading carrier c's
SRAMs. The outcome by the state of the earlier switch at W:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - earlier switch at W
     - outcome
   * - READ, waiting for the engine
     - the new channel replaces the old one before the table read
   * - READ, engine on carrier c
     - the setup is dropped. A table read not yet issued is not issued, and
       the data of one already issued is not used. The engine takes the
       next waiting job at the next edge
   * - LOAD
     - the rest of the burst is not written. The writes made before W stay
       in the carrier until the new LOAD burst replaces them
   * - SETTLE, or RETRY before edge R
     - the wait ends, nothing is written
   * - CAPTURE, at the edge that issues cap_start
     - the capture still starts, and the new switch restarts it with its
       own cap_start
   * - CAPTURE, capture running
     - the capture runs on until the new cap_start restarts it, and only
       the end of the new capture queues the carrier (see below)
   * - QUEUED
     - carrier c leaves the queue. If it was due to start the search at W,
       no search starts at W and the next queued carrier starts one edge
       later
   * - SEARCH
     - the search stops. It issues its last read at the next clk_half edge,
       STATUS[4] stays high until its read pipeline has drained, and the
       next queued carrier starts after that. The drain depends on where the
       search stopped and can end anywhere within 9 clk_half cycles. If the
       search ends at W, RESULT_c[30] and [21:0] take its result with valid
       at 0
   * - APPLY, waiting for the engine
     - nothing is applied
   * - edge A
     - the new write wins. Edge A writes neither PHASE nor the channel table,
       and RETRAIN keeps its value
   * - edge A + 1
     - the write is held for one clk_qtr cycle, as above
   * - edge F
     - the new write wins. F writes no MODE and sets neither STATUS
       failed[c] nor IRQ_STATUS[7]
   * - edge R
     - the new write wins, and MODE = 1 is not written
   * - IDLE or CLOSED
     - a new switch, nothing to cancel

A capture that a new switch restarts can still end at the edge that issues
the new cap_start or at the edge after, before the carrier has restarted it.
Its cap_done is then high for one or two of the first three edges after
cap_start. The sequencer reads cap_done only from the fourth edge after
cap_start, by which the carrier has registered cap_start, restarted the
capture and registered its cleared done. Carrier c is therefore queued only
when its new capture has ended, at whatever edge W falls, and the search
never reads a running capture (test=capture_end).

Shared resources
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 22 38 20

   * - resource
     - requesters
     - rule
     - maximum wait
   * - channel-table SRAM (clk_qtr, one access per edge)
     - sequencer (table read of a setup, write-back at edge A), host access
     - the sequencer first, and the host access moves to the next edge.
       Accesses take effect in edge order, so a host write to an entry between
       the sequencer's read and its write-back is overwritten, and a host
       write that waited behind the write-back stays
     - host: 1 clk_qtr cycle, because the sequencer's table accesses are
       single edges at least three edges apart
   * - carrier configuration bus (one bus, a write strobe per carrier)
     - sequencer, host writes to 0x040 + 16c + r
     - the sequencer first. Every host write to a carrier waits for a
       cycle without a sequencer write. While STATUS busy[c] is set (from W
       to edge A + 1), a host write to carrier c is then acknowledged and
       dropped, and its copy is not changed
     - host: 8 clk_qtr cycles (one LOAD burst)
   * - setup and apply engine
     - carriers in READ, APPLY and at the end of RETRY
     - a carrier in APPLY first, then the lowest carrier number. A job runs
       to its end unless a SWITCH write of its own carrier cancels it. A
       setup that has not begun its LOAD burst when an apply falls due is
       dropped, and its carrier stays in READ. A host that rewrites SWITCH
       of a lower carrier more often than every 19 cycles holds the higher
       carriers in READ and RETRY for as long as it does so
     - apply: 8 cycles (the rest of a LOAD burst). Setup or retry: 3 setups
       (57 cycles). An apply takes 3 cycles and an edge F or R 2 cycles,
       each count with the edge at which the engine takes the job
   * - search engine
     - carriers in QUEUED
     - order in which their captures end, carrier order on one edge
     - 3 searches (see Channel switch)
   * - a carrier's capture SRAMs
     - capture, search engine
     - the capture owns both SRAMs while it runs, and a search read in that
       time is not performed (see Carrier ports). The sequencer starts a
       capture only when the engine is not reading the carrier, and queues
       a carrier only after its capture has ended
     - none in practice. After a cancel the reads stop at the next clk_half
       edge and the read pipeline drains within 9 clk_half cycles, long
       before the new switch reaches CAPTURE
   * - IRQ_STATUS bit, modem counter
     - event, host write
     - the event is kept (see Register map)
     - none

The channel table takes one access per clk_qtr edge, and accesses take
effect in edge order. Where the sequencer and the host meet on one entry:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - host write of entry ch on the edge of the sequencer's table read of
       ch
     - the sequencer reads first and gets the old entry, and the host write
       follows one edge later. The switch runs on the old entry, and the
       host write then lies between the read and edge A (next row but one)
   * - host write of entry ch granted one edge before the sequencer's read
     - the sequencer reads the new entry
   * - host write of entry ch between the sequencer's read and edge A
     - overwritten by the write-back at edge A of a valid training, and
       kept after an invalid one
   * - host write of entry ch on edge A of a switch to ch
     - the write-back goes first, and the host write follows one edge later
       and stays
   * - host read of entry ch on edge A
     - moved one edge, returns the written-back entry
   * - two setups of one channel on two carriers
     - each reads the entry at its own edge. A write-back by the first
       before the second's read is seen by the second, and the later
       write-back overwrites the earlier

Interrupt
---------

An IRQ_STATUS bit is set by its event and stays set until the host writes 1 to
it. The events are:

* bit c: switch on carrier c reached CLOSED (set at edge A + 2, one edge
  after the state)
* bit 4: the DAC summer saturated in at least one clk_dsp cycle, set from
  sum_clip at the clk_qtr edge after the one that raises sum_clip
* bit 5: a scheduler slot found its FIFO empty after the carrier's stream
  had started (UNDERFLOW_c). Every such slot sets it, also while the
  counter holds 65535
* bit 6: a STALL counter changed, as seen through its Gray-coded copy
* bit 7: a training on any carrier was invalid (edge F)

The interrupt level is the OR of IRQ_STATUS AND IRQ_ENABLE as each clk_qtr
edge leaves them. It is a clk_qtr register loaded at that same edge, so it
rises at the edge that sets an enabled bit and falls at the access edge of a
write that clears the interrupt. cfg_irq is its synchronized copy.

Resets
------

There is no software reset, and the three pins are the only resets. Each
reset pin asserts asynchronously in every domain it reaches, including
the domains that get a synchronized copy, and is released synchronously in
each of them. Where logic that a copy doesn't clear reads what it clears,
the copy asserts on a clock edge instead: the control group of rst_dsp_n
(clk_qtr), the FIFO write sides and holding register (clk_bb, two or three
edges after the assertion, while bb_ready falls at once), the FIFO read
sides (clk_qtr, two or three edges after the assertion) and the DSP reset
seen by the control port (clk_cfg, see Control port reset). No port accepts
a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - reset
     - clears
     - keeps
   * - rst_dsp_n
     - every register and state machine in clk_dsp, clk_half and clk_qtr at
       the top and in the four carriers (all carriers to MODE 0, dac_data and
       adc_phase low, SWITCH_c to IDLE, STATUS failed cleared, queue and
       search cleared). Through its copy on clk_bb, the holding register and
       both sides of every FIFO. It withholds cfg_ack
     - channel-table contents, the control port's stored access
   * - rst_bb_n
     - modem port, holding register, FIFO write sides, and through its copy
       on clk_qtr the FIFO read sides, UNDERFLOW_c and STALL_c
     - the loops, which get zero reference samples while the FIFOs are empty
   * - rst_cfg_n
     - control port front end, cfg_ack, cfg_rdata, cfg_irq
     - every register, the channel table, and a running switch

DSP reset
~~~~~~~~~

rst_dsp_n reaches the DSP logic in two parts. The carriers, ref_valid and
ref_iq, the ADC register, the summer, the DAC register and adc_phase are
cleared asynchronously as soon as the pin falls. None of them sets up a
channel-table access, so an assertion between two clock edges is harmless
there. The FIFOs follow through the modem reset on clk_bb and clk_qtr
edges, and the reference scheduler with the control group. The control
group is the logic that can set up a table access: the clk_qtr side of the
control port, the register bank, the sequencer, the table port, the search
and the CORDIC. It is cleared by the control reset, which asserts on a
clk_qtr edge:

1. Two stages on clk_dsp synchronize the pin, which takes two or three
   clk_dsp edges.
2. At the next clk_qtr edge (k1) the table stop flag falls. The SRAM enable
   is low from k1 on, so the last access the macro can perform is at k1, and
   it was set up before any part of the control group was cleared.
3. At the following clk_qtr edge (k2) the control reset asserts, one clk_qtr
   cycle after the stop.
4. From the clk_dsp edge after k2 the divider clear holds, and clk_half and
   clk_qtr pulse on every clk_dsp edge until e2 (see Release).

Up to k2 the divider keeps its normal phase, so the control group runs on
full clk_qtr cycles until it is in reset. k1 is at most the seventh and k2 at
most the eleventh clk_dsp edge after the assertion. adc_phase is low from the
assertion until e6, and clk_half and clk_qtr never give a pulse shorter than
half a clk_dsp period. The control reset is released at e5 with the rest of
the top's DSP logic. The SRAM's enable, write, address and data registers
have no reset.

Control port reset
~~~~~~~~~~~~~~~~~~

The control front end stores the address, data and write flag of an access
in registers without reset, which load only while its permit flag is high.
rst_cfg_n clears the permit flag, and the request edge clears it. It is set
again when the port sees the acknowledge of its own request, and after a
reset only once the request flag and the synchronized acknowledge have both
been low. On the clk_qtr side an access that has been seen there runs until
it is done, even if the request falls.

An access whose request has reached the clk_qtr synchronizer when rst_cfg_n
asserts is therefore completed there with its own address and data, but its
cfg_ack is never given. Otherwise the access is not performed. An access
interrupted by rst_cfg_n is performed exactly once or not at all, and never
becomes a different access. The host must not count on either outcome and
should read back.

An access pending when rst_dsp_n asserts, or requested while it holds, is
performed after the DSP logic leaves reset and is then acknowledged. Any
effect it had before the reset has been cleared by the reset, except a
channel-table write, which is simply written again. The control port sees
rst_dsp_n through a synchronizer on clk_cfg, so cfg_ack can still rise at
the first three clk_cfg edges after the assertion, for an access that the
clk_qtr side completed before it. cfg_rdata then holds that access's whole
read word, and the reset clears its effect as for an access acknowledged
just before the assertion. An acknowledge that is already high when rst_dsp_n
asserts stays high until cfg_req falls.

A channel-table write in progress when rst_dsp_n asserts is completed with
its own address and data or not performed at all, and no other entry changes.

The carriers are cleared at the assertion and the control group up to k2
later, so a switch can still take steps in between. The outcomes are:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - running at the assertion
     - outcome
   * - a switch in READ, LOAD, SETTLE, CAPTURE, QUEUED, SEARCH or RETRY
     - cleared at k2, nothing is written back. Carrier writes between the
       assertion and k2 reach carriers in reset and are lost
   * - edge A before k1
     - the write-back is performed with the search's result, which was read
       before the assertion. The carrier is cleared, and SWITCH_c reads IDLE
       after the release
   * - edge A at or after k1
     - no write-back, the entry keeps its old value
   * - a host access
     - see Control port reset

Minimum length
~~~~~~~~~~~~~~

The asynchronous clearing needs no clock edge. The minimum length covers
the synchronizers that carry a reset or a cleared signal into another
domain, and the control handshake. We round each length to at least three
cycles of the slowest clock the reset must clear (two synchronizer stages plus
one for the asynchronous phase). The testbench uses these lengths.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - reset
     - what sets the length
     - minimum low time
   * - rst_dsp_n
     - the control reset must assert and the divider must be held before the
       first stage sees the pin high. k2 is at most the eleventh clk_dsp
       edge after the assertion, so the pin must stay low through it. The
       control port's acknowledge synchronizer then shows the cleared
       acknowledge (3 clk_cfg cycles after k2, at most 124 ns after the
       assertion) before cfg_ack can rise again (two clk_cfg edges after
       e5, at least 138 ns after the assertion)
     - 12 clk_dsp cycles (69.4 ns)
   * - rst_bb_n
     - the FIFO read sides' synchronizer on clk_qtr must see it low before
       the write side is released, so that bb_ready waits for the read
       sides' release (three clk_qtr periods, 69.4 ns)
     - 7 clk_bb cycles (70 ns)
   * - rst_cfg_n
     - an access whose request reached the clk_qtr synchronizer must be
       completed and its acknowledge dropped before the acknowledge
       synchronizer on clk_cfg leaves reset, so that the permit flag is set
       only on the final idle state. The worst case is a carrier register
       write whose request is in the first stage at the assertion. It is
       seen at the first clk_qtr edge after the assertion, waits up to
       8 cycles for the configuration bus, is done at the ninth edge and
       drops its acknowledge at the tenth (231.5 ns). A channel-table access
       ends after the sixth. 13 clk_cfg cycles leave one clk_qtr cycle of
       margin
     - 13 clk_cfg cycles (260 ns)

Release
~~~~~~~

Below, e0 is the first clk_dsp edge at which the first stage of the DSP reset
synchronizer samples rst_dsp_n high, and en is the n-th clk_dsp edge after e0.
b0 and c0 are the same for rst_bb_n on clk_bb and rst_cfg_n on clk_cfg.

Two stages on clk_dsp synchronize the pin, so the synchronizer output rises
just after e1. Until then the divider clear holds, and clk_half and clk_qtr
rise on every clk_dsp edge up to and including e2. The counter leaves the
clear at 1 after e1 and counts from e2. The DSP logic is released at the
first clk_qtr edge after e2, which is e5. So the release is always six
clk_dsp edges after e0, and every release leaves the divider in the same
phase.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - edge
     - event
   * - e1
     - synchronizer output high
   * - e2
     - last clk_half and clk_qtr edge of the reset pattern. clk_qtr then
       rises at e5, e9, e13 and so on, clk_half at e3, e5, e7 and so on
   * - e5
     - top DSP logic released
   * - e6
     - carriers released (one register near each carrier port). First
       active clk_dsp edge of the top. dac_data starts to follow the carriers
   * - e7
     - first clk_dsp edge in the carriers, first clk_half edge (first
       adc_data sample). adc_phase is high in the cycle from e6 to e7 for
       the first time, and then in every second cycle
   * - e9
     - first active clk_qtr edge, top and carriers
   * - e17
     - earliest access edge of a control access that was requested before e9

adc_phase is low from the assertion of rst_dsp_n until e6.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - after
     - first transfer
   * - rst_cfg_n
     - the permit flag is set at c4 and the request edge is c5 at the
       earliest, for a reset of minimum length or longer. A cfg_req still
       high at the release is taken at c5 as a new access. After a shorter
       reset the port waits until the old acknowledge is seen low
   * - rst_dsp_n
     - the control port takes a request at once, but the access edge is e17
       at the earliest, and cfg_ack rises at the third or fourth clk_cfg
       edge after the access edge
   * - rst_bb_n
     - bb_ready rises after an edge between b6 and b11, so the first
       transfer is at b7 to b12. The chain is write side 2 clk_bb edges, read
       side 2 to 3 clk_qtr edges, back to clk_bb 2 to 3 edges, and 1 edge
       for the bb_ready register
   * - rst_dsp_n, modem port
     - bb_ready rises after the chain e5, then 2 to 3 clk_bb edges (write
       side), 2 to 3 clk_qtr edges (read side), 2 to 3 clk_bb edges and 1
       edge for bb_ready, between about 95 ns and 165 ns after e0

Several resets together release independently, and each port waits for the
last of the resets behind it.

Test ports
----------

test_mode high selects the scan configuration: the three divider clock gates
pass every clk_dsp edge, clk_bb and clk_cfg are replaced by clk_dsp through
clock multiplexers, and the reset synchronizers are bypassed. Every flop then
shifts from the clk_dsp pin at 50 MHz. The reset pins must be held high while
test_mode is high. scan_en high selects the scan path of every flop.
scan_in[k] and scan_out[k] are the ends of chain k (k = 0 to 3). Each chain
runs from scan_in[k] through u_carrier0 to u_carrier3 in that order and then
through the top's own flops. The RTL passes scan_in to u_carrier0 and links
the carriers' scan_out to the next carrier's scan_in, but every carrier
drives its scan_out low, so scan_out is low until the chains are stitched at
synthesis. In functional mode test_mode and scan_en are tied low.

Carrier ports
-------------

Every carrier port is registered at the boundary inside the carrier. All ports
lie on the carrier's north edge.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 12 50

   * - port
     - dir
     - width
     - clock
     - notes
   * - clk_dsp, clk_half, clk_qtr
     - in
     - 1
     -
     - from the top's divider, one pin each
   * - rst_n
     - in
     - 1
     - clk_dsp
     - asynchronous assertion, released at e6
   * - fb_data
     - in
     - 12
     - clk_half
     - ADC sample, every clk_half edge
   * - ref_valid
     - in
     - 1
     - clk_qtr
     - one-cycle pulse every 16 clk_qtr cycles
   * - ref_iq
     - in
     - 32
     - clk_qtr
     - {I, Q}, valid with ref_valid
   * - tx_data
     - out
     - 16
     - clk_dsp
     - transmit sample, every clk_dsp edge
   * - reg_wr
     - in
     - 1
     - clk_qtr
     - one-cycle write strobe, one write per cycle
   * - reg_addr
     - in
     - 4
     - clk_qtr
     - carrier register r
   * - reg_wdata
     - in
     - 32
     - clk_qtr
     -
   * - car_status
     - out
     - 8
     - clk_qtr
     - see Carrier registers
   * - sum_clip
     - in
     - 1
     - clk_qtr
     - summer clip flag, freezes the integrator while high
   * - cap_start
     - in
     - 1
     - clk_qtr
     - one-cycle pulse, starts or restarts the capture
   * - cap_done
     - out
     - 1
     - clk_qtr
     - high from the end of a capture until the next cap_start
   * - srch_rd
     - in
     - 1
     - clk_half
     - search read strobe
   * - srch_wr
     - in
     - 1
     - clk_half
     - search write strobe, writes srch_wdata into the reference SRAM at
       srch_ref_addr
   * - srch_wdata
     - in
     - 32
     - clk_half
     - projected reference word {I[15:0], Q[15:0]}
   * - srch_ref_addr, srch_fb_addr
     - in
     - 9 each
     - clk_half
     - reference and feedback SRAM addresses
   * - srch_data
     - out
     - 64
     - clk_half
     - {reference word, feedback word}, each {I[15:0], Q[15:0]}
   * - test_mode, scan_en
     - in
     - 1
     -
     -
   * - scan_in
     - in
     - 4
     - clk_dsp
     -
   * - scan_out
     - out
     - 4
     - clk_dsp
     - low in the RTL

cancel_out, cancel_in and cancel_en form the cancellation interface
(datapath chapter, Neighbour cancellation). cancel_out and cancel_in run on
clk_dsp, and their beat is the clk_dsp edge number modulo 4 counted from the
carrier's own clk_qtr edges (beat 0). The top registers, on every clk_dsp
edge, the saturated sum of the four carriers' cancel_out and drives it on
every carrier's cancel_in. Every carrier takes its beats from the same
clk_qtr, so the sum needs no beat of its own. The summer (cll_cancel_sum)
is to sit at the centre of the band, between u_carrier1 and u_carrier2,
which keeps each leg within about 1.6 mm. The top registers cancel_en on
clk_qtr from its copies of the four MODE registers. There is no new
top-level status, because the sum can saturate only with K above 363/1024.

The ports keep to the north edge and form one group after tx_data, in the
order cancel_out[15:0], cancel_in[15:0], cancel_en, followed by scan_out
(the pin order file). With them the carrier has 272 ports, which at one port
every 1.44 um would reach 399.8 um against the 330 um of the floorplan. The
cancellation group (33 ports), the register group (reg_wr, reg_addr,
reg_wdata, 37 ports) and the search group (srch_rd, srch_wr, srch_wdata,
srch_ref_addr, srch_fb_addr, srch_data, 116 ports) therefore stand at two
tracks (0.96 um), and the pins end at x 312.00 um. cancel_out carries xI from beat 1
and xQ from beat 2 to the next beat 1; the top's register gives cancel_in
S_xI from beat 2 and S_xQ from beat 3, and the carrier takes them at beats 3
and 0.

The sequencer writes K and L with PHASE at edge A of a valid training
(Channel switch). At LOAD it writes PHASE = φ0 with the K and L of the top's
copy, so they change only with a valid training or a host write. The host
writes CANCEL from its channel plan, with CANCEL[2] set and the share 2 for
three or four carriers within 4 channels of each other, 1 for two and 0 for
a carrier with none within 4 channels. Host writes to a carrier are dropped
during its switch, so CANCEL is written before the switch.

A carrier register write driven on reg_wr, reg_addr and reg_wdata before
clk_qtr edge k is registered at edge k and takes effect at edge k + 1. A
search read driven before clk_half edge k is registered at edge k, reads the
SRAMs at edge k + 1, and its data is on srch_data after edge k + 2.
srch_data holds its value while srch_rd is low. A search write driven before
clk_half edge k is registered at edge k and writes the reference SRAM at edge
k + 1. The top never reads or writes a carrier whose capture is running, and
the capture drops a search write that meets it.

A capture starts with the cap_start pulse and restarts on every new one. Below,
C is the clk_dsp edge, numbered as in the datapath chapter, of the clk_qtr edge
that registers cap_start, and L0 is the CAP_LAG value after that edge. Each SRAM
takes one word per clk_qtr cycle, written at the clk_half edge halfway through
the cycle.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - event
     - clk_dsp edge
   * - reference word n (n = 0 to 511) is the loop filter's reference (the
       interpolator output) after edge
     - C + 4(n + 1)
   * - feedback word n (n = 0 to 511) is the corrected feedback (datapath
       chapter, Neighbour cancellation) after edge
     - C + 4(L0 + n + 2)
   * - car_status[2] rises, cap_done is low
     - C + 8
   * - car_status[2] falls, cap_done rises
     - C + 4(L0 + 515)

cap_done thus rises L0 + 515 clk_qtr edges after C. In open loop the
corrected feedback runs one loop sample behind the decimator output, so
feedback word n carries the decimator sample L0 + n samples after reference
word 0.

sum_clip is high for the clk_qtr cycle after any clk_qtr cycle in which the
summer saturated in at least one clk_dsp cycle.

Requests meet inside the carrier as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two register writes for one carrier
     - never meet, since reg_wr carries at most one write per clk_qtr cycle
       and the top serializes the host and the sequencer
   * - LOAD after FCW_TX and FCW_FB writes
     - LOAD takes the pending words written on earlier edges
   * - cap_start while a capture runs
     - the capture restarts from word 0 with the CAP_LAG value at the
       restart, and cap_done stays low
   * - CAP_LAG write while a capture runs
     - used from the next cap_start only
   * - capture writes to the two SRAMs
     - never meet, because the reference and feedback words of one clk_qtr
       cycle go to their own macros, each written once per clk_qtr cycle at
       the clk_half edge halfway through it
   * - search read of the reference SRAM at n and the feedback SRAM at
       n + j in one cycle
     - both are performed, one read per macro, since each SRAM has its own
       address (srch_ref_addr, srch_fb_addr)
   * - search read while the capture runs
     - the capture owns both SRAMs, the read is not performed and srch_data
       keeps its last value

