Integration notes
=================

cll_top is a hard block of about 3,200 × 1,500 um for one transmit path of the
front-end ASIC. It sits with its converter edge toward the ADC and DAC, its
modem edge toward the modem, and its control edge toward the host bus. The
final outline comes from the top floorplan run and will be given here with
the LEF. The port list, timing and register map are in the chapter Ports and
registers.

Pins and sides
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - edge
     - pins
     - notes
   * - west
     - bb_valid, bb_iq[31:0], bb_carrier[1:0], bb_ready, clk_bb, rst_bb_n
     - at the height of the top's logic band, above u_carrier0
   * - north
     - cfg_req, cfg_write, cfg_addr[11:0], cfg_wdata[31:0], cfg_ack,
       cfg_rdata[31:0], cfg_irq, clk_cfg, rst_cfg_n, clk_dsp, rst_dsp_n,
       test_mode, scan_en, scan_in[3:0], scan_out[3:0]
     - over the control front end and the clock generator
   * - east
     - adc_data[11:0], dac_data[13:0], adc_phase
     - at the height of the band, beside the ADC and DAC registers
   * - south
     - none
     - the four carriers fill the south side

The top's signal pins use layers up to TopMetal1. The order of the top's pins
along each edge is not fixed yet and will be written to a pin order file like
the carrier's.

Clocks
------

* clk_dsp, 172.8 MHz from the ASIC's clock generator, which is also the DAC
  clock. The block divides it by 2 and 4 internally. In scan shift it carries
  the 50 MHz shift clock.
* clk_bb, 100 MHz from the modem, asynchronous to clk_dsp.
* clk_cfg, 50 MHz from the host bus, asynchronous to clk_dsp.

The insertion delay from each clock pin to any flop or SRAM is at most 4.6 ns,
divided clocks included, to match the neighbouring blocks. The converter and
modem timing assumes that the neighbours' clocks arrive with the same
insertion. All three clocks must run during every reset and its release.

Converters and adc_phase
------------------------

adc_data is captured on the block's clk_half, every second clk_dsp edge.
adc_phase marks those edges. It is high in the clk_dsp cycle that ends on a
clk_half edge. The ADC interface samples adc_phase on clk_dsp and launches a
new adc_data word on every edge at which it sees adc_phase high. The budgets
are 7.52 ns of input delay for adc_data (on clk_half) and 3.76 ns of output
delay for dac_data and adc_phase (on clk_dsp). adc_phase is low during
rst_dsp_n and starts toggling six clk_dsp edges after its release.

Resets
------

rst_dsp_n, rst_bb_n and rst_cfg_n are active low, assert asynchronously and
are synchronized inside the block. Each may be used alone. The minimum length
of each, and what each clears, are given in the chapter Ports and registers.
At power-up all three are asserted together. The channel table has no reset,
so the host loads it after power-up.

Scan
----

Four chains run from scan_in[3:0] to scan_out[3:0] through the top's flops and
the four carriers. For shift, the tester holds test_mode high, the three reset
pins high and scan_en high, and clocks clk_dsp at 50 MHz. clk_bb and clk_cfg
are not used in scan. In functional mode test_mode and scan_en are tied low.
The chains are stitched after synthesis, so scan_out is tied low in the RTL.
The chain lengths will be stated here when the chains are stitched.

Power
-----

One supply, VDD and VSS, serves the standard cells and the SRAMs (the SRAMs'
VDDARRAY is tied to VDD inside the block). The top's supply pins are on
TopMetal2 straps, which also join the carriers' TopMetal1 supply pins. The
static IR drop inside the block is held to 3% of 1.08 V (32.4 mV), split
1.5% in the carriers and 1.5% at the top, so the chip grid must deliver the
supply at the TopMetal2 pins.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. None of these views
exists yet, and the directory below is the planned one. Generated views are
not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - view
     - content
     - planned location
   * - GDS
     - cll_top with the four carriers and the SRAM cells merged
     - build/cll_top/
   * - LEF
     - abstract of cll_top (outline, pins, obstructions)
     - build/cll_top/
   * - Liberty
     - timing model of cll_top at the slow and fast corners, func mode
     - build/cll_top/
   * - netlist
     - Verilog of cll_top and of cll_carrier, with scan stitched
     - build/cll_top/, build/cll_carrier/
   * - SPEF
     - extracted parasitics at each corner, both levels
     - build/cll_top/, build/cll_carrier/
   * - SDC, func
     - flow/cll_top.func.sdc, flow/cll_carrier.func.sdc
     - in the repository
   * - SDC, shift
     - flow/cll_top.shift.sdc, flow/cll_carrier.shift.sdc
     - in the repository
   * - carrier pin order
     - one line per port or bus, in order from the west corner along the
       north edge
     - flow/cll_carrier.pins

The carrier SDC files and the carrier pin order file are written. The top's
SDC files, the Liberty model and the Makefile's hand-off target are not
written yet.
