Integration notes
=================

cll_top is a hard block of 3708.48 × 1803.06 um for one transmit path of the
front-end ASIC. The four carriers (u_carrier0 to u_carrier3, each 909.60 ×
1451.52 um) stand in a row along the south edge, 20.16 um apart, and the top's
own logic fills the 336.42 um band above them. The modem port is on the west
edge, the control port and the clock, reset and test pins on the north edge,
and the converters on the east edge. Nothing connects on the south edge.

These notes describe release 1.0 (tag v1.0), signed off at both levels
(SIGNOFF PASS, and PASS under the release bars, at commit 64fb142;
runs/release_1_0.rst).

The ports, their timing and the register map are given in the chapter Ports
and registers. These notes give what the chip's integrator needs beyond that.
Every figure below names the run that produced it. The clock figures come
from ``make clock-skew`` on the sign-off runs of the clean-checkout build
(carrier and top stages on the flow of commit 45980a2, the top's final stage on
that of 3f6ea76; runs/cll_top_signoff_6.rst), and so do the views and the IR
figures.

Pins
----

The pin positions are those of the final database (build/cll_top/6_final.odb),
from the die's south-west corner. The pins of each row run from south to north
on the west and east edges and from west to east on the north edge, and every
bus starts with its MSB.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 30

   * - edge
     - layer
     - pins, in order
     - position
   * - west
     - Metal3
     - clk_bb, rst_bb_n, bb_valid, bb_carrier[1:0], bb_iq[31:0], bb_ready
     - y 1527.54 to 1589.70 um, 1.68 um pitch
   * - north
     - Metal2
     - clk_cfg, rst_cfg_n, cfg_req, cfg_write, cfg_addr[11:0],
       cfg_wdata[31:0], cfg_ack, cfg_rdata[31:0], cfg_irq
     - x 998.40 to 1115.04 um, 1.44 um pitch
   * - north
     - Metal2
     - scan_in[3:0], test_mode, scan_en, rst_dsp_n, clk_dsp, scan_out[3:0]
     - x 1845.12 to 1860.96 um, 1.44 um pitch, above the clock generator
   * - east
     - Metal3
     - adc_data[11:0], adc_phase, dac_data[13:0]
     - y 1480.50 to 1524.18 um, 1.68 um pitch
   * - south
     - none
     -
     -

Signals use layers up to TopMetal1 inside the block. TopMetal2 carries power
only.

Clocks
------

The block has three clock pins. clk_dsp is the DSP clock and also the DAC
clock. clk_half and clk_qtr are made from it inside the block by two clock
gates that pass every second and every fourth clk_dsp edge, so each of their
rising edges is a clk_dsp edge and both keep a fixed phase to clk_dsp from the
release of rst_dsp_n on. clk_bb and clk_cfg are asynchronous to clk_dsp and to
each other.

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 46

   * - clock
     - period
     - source
     - used at the ports
   * - clk_dsp
     - 5.787 ns
     - pin, 172.8 MHz
     - dac_data, adc_phase, scan
   * - clk_half
     - 11.574 ns
     - clk_dsp divided by 2
     - adc_data
   * - clk_qtr
     - 23.148 ns
     - clk_dsp divided by 4
     - none (register bank, channel table, FIFO read sides)
   * - clk_bb
     - 10 ns
     - pin, asynchronous
     - modem port
   * - clk_cfg
     - 20 ns
     - pin, asynchronous
     - control port

In scan shift, clk_dsp carries the 50 MHz shift clock, and clk_bb and clk_cfg
are not used. All three clocks must run during every reset and its release.

The insertion delay from each clock pin to any flop or SRAM must stay within
4.6 ns, divided clocks included, so that the block matches its neighbours.
The latest arrival at any sink of the flat routed design, from
``make clock-skew`` on the sign-off runs of both levels of release 1.3's build
(runs/cll_top_build_1_3.rst), is:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - clock
     - slow
     - fast
     - latest sink at the slow corner
   * - clk_dsp
     - 4.116 ns
     - 1.881 ns
     - u_carrier_reset1/stage
   * - clk_half
     - 4.137 ns
     - 1.815 ns
     - u_search/data_q[59]
   * - clk_qtr
     - 3.886 ns
     - 1.735 ns
     - u_modem_if/stall_count[27]
   * - clk_bb
     - 1.332 ns
     - 0.557 ns
     - u_modem_if/g_stall[2].gray[2]
   * - clk_cfg
     - 0.854 ns
     - 0.357 ns
     - u_ctrl_if.cfg_rdata[17]

The skew within clk_dsp, clk_half and clk_qtr is 0.411, 0.475 and 0.415 ns
at the slow corner, and every crossing skew is within 0.6 ns.

Converters and adc_phase
------------------------

adc_data is captured on clk_half, that is on every second clk_dsp edge, and
adc_phase tells the ADC interface which edges those are. adc_phase is a
clk_dsp register output that is high in the clk_dsp cycle ending on a clk_half
edge, so it toggles on every clk_dsp edge once the divider runs. The ADC
interface samples adc_phase on clk_dsp and launches a new adc_data word on
every edge at which it sees adc_phase high. The block captures that word on
its next clk_half edge, two clk_dsp cycles later. adc_phase is low while
rst_dsp_n is asserted and starts toggling six clk_dsp edges after its release.

dac_data is registered on clk_dsp and changes after every clk_dsp edge.

Port budgets
------------

The external delays below are those of the SDC files. They count from the
mean arrival of the clock at the block's registers, not from the pin, so the
neighbour's register is assumed to see its clock with the same insertion.
Inputs are driven by an sg13g2_buf_4 and every output is loaded with 55 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - ports
     - clock
     - input delay
     - output delay
     - mode
   * - adc_data
     - clk_half
     - 7.52 ns
     -
     - func
   * - dac_data, adc_phase
     - clk_dsp
     -
     - 3.76 ns
     - func
   * - bb_valid, bb_iq, bb_carrier / bb_ready
     - clk_bb
     - 4.5 ns
     - 4.5 ns
     - func
   * - cfg_req, cfg_write, cfg_addr, cfg_wdata / cfg_ack, cfg_rdata, cfg_irq
     - clk_cfg
     - 9.0 ns
     - 9.0 ns
     - func
   * - scan_in / scan_out
     - clk_dsp
     - 0.579 ns
     - 4.051 ns
     - func
   * - scan and functional data ports
     - clk_dsp, 20 ns
     - 12.0 ns
     - 14.0 ns
     - shift

Every minimum input and output delay is 0 ns. The converter budgets leave
4.05 ns (ADC) and 2.03 ns (DAC) inside the block.

Resets
------

rst_dsp_n, rst_bb_n and rst_cfg_n are active low. Each asserts asynchronously
and is released through synchronizers inside the block, and each may be used
alone. At power-up all three are asserted together. What each reset clears is
given in the chapter Ports and registers, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - minimum low time
     - note
   * - rst_dsp_n
     - 12 clk_dsp cycles (69.4 ns)
     - also clears the modem port through its copy on clk_bb and withholds
       cfg_ack, except for an access completed before the assertion, which
       can still be acknowledged in the first three clk_cfg edges
   * - rst_bb_n
     - 7 clk_bb cycles (70 ns)
     -
   * - rst_cfg_n
     - 13 clk_cfg cycles (260 ns)
     -

The channel table has no reset, so the host loads it after power-up. The
reset pins must be held high in scan shift.

Scan
----

Four chains run from scan_in[k] to scan_out[k] through the four carriers and
then the top's own flops. For shift the tester holds test_mode, scan_en and
the three reset pins high and clocks clk_dsp at 50 MHz. In functional mode
test_mode and scan_en are tied low. ``make scan-sim`` flushed the chains of the
routed netlists with 4719, 4719, 4719 and 4694 flops (the carriers 900, 900,
900 and 895 each, the top 1119, 1119, 1119 and 1114).

Power
-----

One supply, VDD and VSS, serves the standard cells and the SRAMs. The block's
supply pins are 24 VDD and 24 VSS straps on TopMetal2 across the whole width
(x 4.80 to 3703.68 um), which also join the carriers' TopMetal1 supply pins.
The chip grid must deliver the supply at these straps.

The static IR-drop limit inside the block is 3% of 1.08 V (32.4 mV), split
1.5% in the carriers and 1.5% at the top. The drop along the carriers'
TopMetal1 pins between two TopMetal2 straps is counted on top of both.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - IR drop
     - run
   * - cll_carrier
     - 0.0726%
     - sign-off of the carrier, ir
   * - cll_top
     - 0.2692%
     - sign-off of the top, ir
   * - carrier pins between the top's straps
     - 0.0021%
     - ``make ir-straps``
   * - total
     - 0.3439%
     - ``make ir-straps``, against 3%

Carrier pin order
-----------------

Every carrier pin lies on the carrier's north edge, in the order of the pin
file flow/cll_carrier.pins (one port or bus a line, buses from the MSB). The
pin stage reads that file and places the pins from x 9.60 um, alternating
Metal2 and Metal4, one every 1.44 um (three Metal2 tracks), so pins on one
layer stand 2.88 um apart, except inside the register group (reg_*), the
search group (srch_*) and the cancellation group (cancel_*), where they stand
0.96 um apart (1.92 um on one layer). Each pin is 0.26 × 0.80 um at the edge.
The 272 pins end at x 312.00 um, within 330 um of the west corner. u_carrier2 and u_carrier3 are
mirrored (MY), so their pins run from the east corner instead.

.. list-table::
   :header-rows: 1
   :widths: 22 40 10 28

   * - interface
     - ports, in order from the west corner
     - pins
     - position (x)
   * - scan and test
     - scan_in[3:0], scan_en, test_mode
     - 6
     - 9.60 to 16.80 um
   * - reset
     - rst_n
     - 1
     - 18.24 um
   * - reference
     - ref_valid, ref_iq[31:0]
     - 33
     - 19.68 to 65.76 um
   * - carrier registers
     - reg_wr, reg_addr[3:0], reg_wdata[31:0]
     - 37
     - 67.20 to 101.76 um
   * - summer clip
     - sum_clip
     - 1
     - 103.20 um
   * - capture and status
     - cap_start, cap_done, car_status[7:0]
     - 10
     - 104.64 to 117.60 um
   * - clocks
     - clk_qtr, clk_half, clk_dsp
     - 3
     - 119.04 to 121.92 um
   * - search
     - srch_rd, srch_wr, srch_wdata[31:0], srch_ref_addr[8:0],
       srch_fb_addr[8:0], srch_data[63:0]
     - 116
     - 123.36 to 233.76 um
   * - feedback
     - fb_data[11:0]
     - 12
     - 235.20 to 251.04 um
   * - transmit
     - tx_data[15:0]
     - 16
     - 252.48 to 274.08 um
   * - neighbour cancellation
     - cancel_out[15:0], cancel_in[15:0], cancel_en
     - 33
     - 275.52 to 306.24 um
   * - scan out
     - scan_out[3:0]
     - 4
     - 307.68 to 312.00 um

These positions are those of the pin script at this commit; the carrier
layout of the build described in the README places them so.

The carrier's LEF gives each input pin the gate area that it reaches inside
the carrier (ANTENNAGATEAREA, summed from the cells' and SRAMs' LEF) and each
output pin its driver's diffusion area (ANTENNADIFFAREA). The areas are added
by flow/scripts/carrier/lef_antennas.py from the carrier's final database
(0.109 to 1.451 um² per input, 0.299 to 0.709 um² per output). test_mode
reaches no cell and has none.

Hand-off views
--------------

``make views`` builds the views from the final databases in build/ into
build/views, and ``make signoff`` builds them after the top. Nothing in
build/views is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - cll_top.gds
     - the top with the four carriers and the SRAMs merged. The top's GDS
       already holds the carrier's layout, which the rule checks cell by cell
       against cll_carrier.gds
   * - cll_carrier.gds
     - the carrier
   * - cll_carrier.lef
     - the carrier's abstract with its antenna areas
   * - cll_carrier_{slow,typ,fast}.lib
     - the carrier's timing model at each corner, func mode
   * - cll_top.v, cll_carrier.v
     - final netlists with scan stitched. cll_top.v instantiates cll_carrier
       four times
   * - cll_top_{slow,typ,fast}.spef, cll_carrier_{slow,typ,fast}.spef
     - parasitics of each level at each corner
   * - cll_top.{func,shift}.sdc, cll_carrier.{func,shift}.sdc
     - the constraints of each mode, as sign-off reads them
   * - cll_carrier.pins
     - the carrier pin order
   * - manifest.txt
     - size and SHA-256 of every file above

The SPEF files come from one extraction per level with the kit's RC rules and
the technology LEF's via resistances, as in sign-off, and the corners differ
only in their capacitance unit (1.12 slow, 1 typical, 0.88 fast). On the
clean-checkout build every one of the six matches sign-off's own SPEF line for
line below its header (the header differs in date and divider). The
manifest step fails, and writes no manifest, when a view is missing or empty.

A rebuild runs ``make carrier-abstract`` and ``make top-final`` (or
``make signoff``), then ``make views``.

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

``make signoff`` runs every step from an empty build/ to the views and the own
checks. For release 1.1 it ran as one command from a clean checkout of 01cfc46
with the release bars and took 5 h 19 min on an otherwise idle machine, each
step's wall time in runs/release_1_1.rst. On the clean-checkout build of release
1.0 its steps ran as separate targets, and the table gives each step's wall
time from that build's logs (runs/release_1_0.rst). Each flow stage prints its
own wall time and thread count into its log; the sign-off runs, the views and
the own checks are timed from their logs. The stages ran on 2026-12-25 while
other runs (trial builds, CI trials, a sign-off run) shared the machine's 15
cores during several of them, so an idle machine may be faster. Thread
counts are pinned in the Makefile (NUM_CORES 4, the carrier's route and ECO
8, the top's route, ECO and final stage 12); the sign-off runs took -j 14.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 32

   * - step
     - threads
     - wall time
     - log
   * - carrier synthesis
     - 4
     - 55 s
     - first carrier run, stopped during routing
   * - carrier scan, floorplan, pins, power grid
     - 4
     - 7 s
     - second carrier run, on the flow of c4e7af7
   * - carrier placement
     - 4
     - 217 s
     - the same
   * - carrier clock tree
     - 4
     - 164 s
     - the same
   * - carrier route
     - 8
     - 1,736 s
     - the same
   * - carrier ECO (search 58 s, rounds 1,331 s)
     - 8
     - 1,389 s
     - the same
   * - carrier final stage and GDS
     - 4
     - 77 s
     - the same
   * - carrier views, three sessions (slow, typical, fast)
     - 4
     - 236 s
     - first top run
   * - carrier sign-off (``make signoff-carrier``)
     - 14
     - 865 s
     - at 64fb142
   * - top synthesis
     - 4
     - 59 s
     - first top run
   * - top scan, floorplan, pins, power grid
     - 4
     - 17 s
     - the same
   * - top placement
     - 4
     - 787 s
     - the same, stopped in the clock-tree stage
   * - top clock tree
     - 4
     - 1,257 s
     - second top run; the first run's copy of the stage ran beside it for
       19 minutes
   * - top route
     - 12
     - 3,125 s
     - second top run
   * - top ECO (search 0 s, rounds 3,737 s)
     - 12
     - 3,737 s
     - the same
   * - top final stage (boundary repair, fill) and GDS
     - 12
     - 1,218 s
     - on the flow of 3f6ea76
   * - top sign-off (``make signoff-top``)
     - 14
     - 2,456 s
     - at 64fb142
   * - views (``make views``)
     - 4
     - 42 s
     - at 3f6ea76
   * - scan shift (``make scan-sim``)
     - 1
     - 1,471 s
     - at 3f6ea76, beside two release runs
   * - four-state (``make four-state``)
     - 1
     - 2 s
     - at 64fb142, simulation model already compiled
   * - utilization, IR between straps
     - 1
     - 5 s
     - at 3f6ea76
   * - flat timing, four runs (``make flat-timing``)
     - 4
     - 286 s
     - at 3f6ea76
   * - clock skew, two runs (``make clock-skew``)
     - 4
     - 419 s
     - at 3f6ea76

In all: carrier stages 3,645 s, carrier views 236 s, carrier sign-off 865 s,
top stages 10,200 s, top sign-off 2,456 s, views 42 s and own checks 2,183 s,
19,627 s or 5 h 27 min. The top's ECO and route are half of it. The release
runs (``signoff run --release``) are not part of ``make signoff``; on this
build, at 64fb142, they took 1,215 s (carrier) and 1,399 s (top) on 7
threads each, side by side.

The carrier's Liberty views are written by write_timing_model
(flow/scripts/abstract.tcl), one corner to a session, from the final database
extracted as sign-off extracts it (the capacitance factor of the corner
included), with the functional SDC and no driving cell on any input. Their
setup, hold, recovery and removal values are single figures, not tables, so
the abstract session fixes the conditions that they hold for:

* data inputs are taken at a 0.45 ns edge at the slow and typical corners,
  and each data input pin of every view carries max_transition 0.45 ns, so
  that the top's repair keeps every edge within what the view assumed; at the
  fast corner, where hold binds, they are taken at a 0.05 ns edge, which
  gives the earlier arrival and the larger hold value;
* the clock pins are taken at 0.20, 0.15 and 0.10 ns (slow, typical, fast),
  the edge of a leaf buffer beside the pin;
* write_timing_model sets the SDC's derates aside while it times the inputs,
  so each input's check values are raised by the difference between its
  worst slack to each clock with and without the derates (on the carrier's
  final database of the build of 45980a2, up to 0.332 ns at the slow corner,
  0.207 ns typical and 0.132 ns fast, over 502 check values of 127 inputs).

Views written before these rules (at an ideal edge, the nominal extraction
and without the derates) read the carrier's inputs 0.26 to 0.47 ns better than
flat timing at the slow corner (runs/cll_top_boundary_1.rst). The views'
figures stay estimates of the carrier's own paths: flat timing
(``make flat-timing``) reads both netlists and both extractions and is the
check across the boundary.

Figures
-------

The skew at the crossing flops among clk_dsp, clk_half and clk_qtr was measured
in func mode by ``make clock-skew`` on the sign-off runs of release 1.3's
build (the carrier of release 1.2, rebuilt, and the top of 48af6ca with its
boundary stage, which aligns each clock's pins across the carriers;
runs/cll_top_build_1_3.rst).
The skew is the capture clock's arrival less the launch clock's, at the pair
of flops with the largest difference in each direction, and its limit is
0.6 ns. The skew within each clock stands beside it. Every pair is within the
limit at both corners; the worst is -0.495 ns (clk_dsp to clk_qtr at the slow
corner; release 1.2's build read -0.464 ns). The full output is in build/clock_skew_slow.log and
build/clock_skew_fast.log.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 12 12 42

   * - launch
     - capture
     - corner
     - skew
     - within launch / capture
     - worst pair (launching flop to capturing flop)
   * - clk_dsp
     - clk_half
     - slow
     - -0.388 ns
     - 0.411 / 0.475 ns
     - u_carrier_reset1/stage to u_carrier1/u_downconv/baseband_q[15]
   * - clk_dsp
     - clk_qtr
     - slow
     - -0.495 ns
     - 0.411 / 0.415 ns
     - u_carrier_reset1/stage to u_carrier1/u_loop_filter/loop_i[6]
   * - clk_half
     - clk_dsp
     - slow
     - -0.204 ns
     - 0.475 / 0.411 ns
     - u_carrier0/u_feedback_nco/cosine_digits[23] to u_carrier0/u_cancel/export_q[90]
   * - clk_half
     - clk_qtr
     - slow
     - -0.377 ns
     - 0.475 / 0.415 ns
     - u_carrier0/u_decim2/delay_i[51] to u_carrier0/u_cancel/feedback_i[1]
   * - clk_qtr
     - clk_dsp
     - slow
     - +0.466 ns
     - 0.415 / 0.411 ns
     - u_carrier2/u_cancel/minus_sine_hold[22] to u_carrier2/u_cancel/back_i[60]
   * - clk_qtr
     - clk_half
     - slow
     - +0.310 ns
     - 0.415 / 0.475 ns
     - u_rstgen.control_q to u_search/data_q[59]
   * - clk_dsp
     - clk_half
     - fast
     - -0.211 ns
     - 0.279 / 0.232 ns
     - u_carrier_reset1/stage to u_carrier1/u_downconv/baseband_i[0]
   * - clk_dsp
     - clk_qtr
     - fast
     - -0.214 ns
     - 0.279 / 0.214 ns
     - u_carrier_reset2/stage to u_carrier2/u_cancel/model_q[8]
   * - clk_half
     - clk_dsp
     - fast
     - +0.086 ns
     - 0.232 / 0.279 ns
     - u_carrier1/half_toggle to u_carrier1/u_cancel/second_operand[3]
   * - clk_half
     - clk_qtr
     - fast
     - -0.144 ns
     - 0.232 / 0.214 ns
     - u_search/tag[2] to u_chan_seq/countdown[47]
   * - clk_qtr
     - clk_dsp
     - fast
     - +0.182 ns
     - 0.214 / 0.279 ns
     - u_carrier2/u_cancel/minus_sine_hold[22] to u_carrier2/u_cancel/back_i[60]
   * - clk_qtr
     - clk_half
     - fast
     - +0.133 ns
     - 0.214 / 0.232 ns
     - u_chan_seq/search_run to u_search/best_square[23]

The carrier resets' stage flops (u_carrier_reset0 to 3) launch into every
register of their carrier through rst_n. The tree stage pads their clocks to
the carrier's mean clk_dsp delay, and the top's final stage measures these
crossings flat and takes pad buffers off such a flop's own clock branch
(runs/cll_top_boundary_2.rst). The final stage also compares each DSP clock's
pins across the four carriers, because a carrier whose pin is late adds to
the skew within that clock one for one. Each carrier's three clock pins
arrive within 0.011 to 0.109 ns of one another at the slow corner (u_carrier0:
clk_dsp 2.011 ns, clk_half 2.120 ns, clk_qtr 2.094 ns) and within 0.012 to
0.073 ns at the fast corner, against the planned 0.15 ns. Insertion is
4.116 ns (clk_dsp), 4.137 ns (clk_half) and 3.886 ns (clk_qtr) at the slow
corner, against 4.6 ns.

The loop latency is counted from the edge that captures an ADC sample to the
DAC sample that carries it through the centre tap of every filter, and its
bound is 40 clk_dsp cycles. The figures come from the testbench's workload run
in the carrier's clean-checkout sign-off (``signoff run
signoff/cll_carrier.toml``, RTL of 728a60c, figures bench_loop_latency_cycles_half0
and _half1; the same 33 cycles in the clean-checkout build of 45980a2, whose RTL
is that of 728a60c, and in the top's sign-off on its final stage of 3f6ea76,
runs/cll_top_signoff_6.rst). Phase 0 captures the ADC word on a clk_half edge that is
also a clk_qtr edge, phase 1 on the clk_half edge between two clk_qtr edges.
Each phase is measured on all four carriers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clk_half phase
     - loop latency
     - figure
   * - 0
     - 33 clk_dsp cycles
     - loop_latency_cycles_half0
   * - 1
     - 33 clk_dsp cycles
     - loop_latency_cycles_half1

Open
----

* The carrier's SDC times one group of paths inside the neighbour
  cancellation (u_cancel), inside clk_dsp, as two-cycle paths (the export
  words into cancel_out; specification, Timing, Exceptions). An integrator
  who times the carrier flat must apply it inside each carrier, as
  ``make flat-timing`` does (scripts/open_flat.tcl).
* The views are written so that they read the carrier's pins no better than
  flat timing; at the 0.45 ns edge budget they read them 0.1 ns or more worse,
  which costs the top's repair some buffering at the carrier pins.
* The top is built from the carrier's LEF with antenna areas on its pins, and
  sign-off's antenna check passes on it.
* The carrier's LEF gives no partial metal areas (ANTENNAPARTIALMETALAREA)
  for the wires inside the carrier, so the top's antenna check counts only
  the top's own metal on the nets that cross a carrier's edge.
* The top's GDS holds the shapes of the cells that both levels use (standard
  cells, the SRAM's inner cells and vias) twice, once from the kit's GDS and
  once from the carrier's. The geometry is the same, and sign-off's DRC and
  LVS ran on that file.
* No abstract or timing model of cll_top itself is written yet.
