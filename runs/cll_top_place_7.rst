cll_top placements 6 and 7: port registers at their pins, long wires into them
==============================================================================

.. image:: cll_top_place_7.png

The top was synthesized again on the current RTL (sha256 of ``sha256sum rtl/*.sv``: 7b82deec...)
against the views of carrier placement 7, and placed with ``make top-place`` on 4 threads.
Synthesis gave 24,793 cells, of which 2,046 are ABC buffers, so 22,747 without them (placement 5
had 25,312). The floorplan sized the band to 272.16 um, with a die of 3155.52 x 1519.56 um (2.08:1).

Three things changed from placement 5:

* Synthesis had merged the four equal carrier reset registers (u_carrier_reset0 to 3) into one
  flop at the centre of the band, which then drove all four rst_n pins. Their modules now keep
  their hierarchy (SYNTH_KEEP_MODULES), so each carrier has its own.
* The pin stage holds port registers beside their pins: each carrier's reset register with its
  test bypass on the first row above that rst_n pin (found as the cells that drive the pin and
  nothing else), and the ADC, DAC, adc_phase and pair-sum registers against the east edge level
  with the converter pins. They are released after global placement, so repair can size them.
* The carriers' views carry their planned 1.5 ns tree from the clock pin while the top's own
  registers are on ideal clocks. The flow now takes that 1.5 ns back at the carriers' clock pins
  until the top's tree is built, because that tree will be balanced to the carriers' registers.
  Placement 5 had charged every path out of a carrier 1.5 ns too much and every path into one
  1.5 ns too little.

After ``repair_timing -setup``, slow corner, ideal clocks::

    group          setup_wns   setup_tns   failing  hold_wns
    clk_dsp           -1.167      -6.966        10     0.512
    clk_bb             2.350       0.000         0     0.426
    clk_cfg            8.699       0.000         0     0.447
    clk_half           1.232       0.000         0     0.297
    clk_qtr           -0.227      -0.227         1    -0.497
    asynchronous       0.275       0.000         0     0.754

    -1.167  u_carrier0/tx_data[1]   u_dac_sum/pair_low[13]$_DFF_PN0_/D
    -0.227  scan_in[0]              u_carrier0/scan_in[0]

The reset registers stand 33 um from their rst_n pins, and the reset paths into the carriers
meet with 1.2 ns to spare.

Diagnosis
---------

Every clk_dsp miss is a path from u_carrier0 into pair_low. The worst::

    -1.500  u_carrier0/clk_dsp (cll_carrier)
     1.132  u_carrier0/tx_data[1]            0.080 pF, slew 0.509
     1.489  u_dac_sum/place13206/X (buf_2)
     3.977  u_dac_sum/_466_/Y                17-bit adder, 12 gates
     5.145  u_dac_sum/_467_/X (xor2_1)       0.116 pF, slew 1.499
     5.783  u_dac_sum/wire13955/X (buf_8)    0.259 pF
     6.421  u_dac_sum/place10889/X (buf_16)
     6.439  u_dac_sum/pair_low[13]/D         required 5.273

The placer puts the pair_low adder beside u_carrier1's tx_data pins (x about 1,100 um), the median
of its two inputs and its held register at the east end. The carry chain then takes 2.5 ns, and
its sum crosses 2.0 mm to the register behind a weak driver. The route from u_carrier0's pins
(x 282 to 304 um) to the east end is 2.85 mm. pair_high, whose farther input comes from
u_carrier2's mirrored pins about 1.1 mm from the east end, meets with +0.41 ns. The carrier's own part (1.13 ns from its
clock pin) is inside its 30% output budget, so the 4.05 ns outside must hold the wire, the adder,
the setup (0.34 ns) and the uncertainty (0.17 ns). At the placement estimate's average wire
(2.07 ohm/um, 0.173 fF/um) that leaves less than the 2.5 ns adder needs.

The clk_qtr miss is the top's scan_in port into u_carrier0's scan_in, timed only because the flow
leaves scan_en free. Both sides give that path 60% of clk_dsp outside, so a feed-through port has
no time at functional speed.

Tried at placement and not kept:

* ``repair_design -max_wire_length 500`` on this database, then setup repair: -0.71 ns, with
  1,415 buffers added in 870 nets. The same path kept a buf_8 on 1.6 mm of wire.
* The pair adders (207 cells, found as the cone from tx_data to the pair registers) held beside
  their registers at the east end, so that the long wires carry the raw tx_data: -1.94 ns after
  repair. u_carrier0's output then drove 0.172 pF itself (1.49 ns at the pin), and setup repair
  strung 17 buf_1 into the carry chain.
* The summer's cells in an exclusive region at the east end, so that the adders sit beside their
  registers and the long wires carry the raw tx_data: global placement stopped with
  ``[ERROR GPL-0307] RePlAce divergence detected``.

Placement 5's clk_dsp figure rests on the 1.5 ns charge above and on registers that the plan puts
at the east end standing at the centre, so the two columns are not comparable path for path.

Placement 7
-----------

After global placement the flow now follows the data input of every register that the pin stage
held, past the buffers that timing-driven placement put beside the register, to its driving gate.
Where that gate lies more than 500 um away, a sg13g2_buf_16 is inserted on its output beside it,
so that the gate no longer drives the wire itself. This gave 24 such buffers, all on the pair-sum
inputs. The RTL had changed in cll_loop_filter meanwhile (sha256 71a830fd...), and the carrier's
netlist came out identical, so the carrier and its views are those of placement 7 of the carrier.
After ``repair_timing -setup``::

    group          setup_wns   setup_tns   failing  hold_wns
    clk_dsp           -0.249      -1.005        10     0.512
    clk_bb             2.350       0.000         0     0.426
    clk_cfg            8.699       0.000         0     0.447
    clk_half           1.232       0.000         0     0.297
    clk_qtr           -0.227      -0.227         1    -0.497
    asynchronous       0.275       0.000         0     0.754

The same path now reads::

     3.972  u_dac_sum/_449_/Y                 end of the carry chain
     4.480  u_dac_sum/_457_/X (xor2_1)        0.019 pF
     4.771  u_dac_sum/long_wire13814/X (buf_16)  0.300 pF, the 2 mm run
     5.522  u_dac_sum/place10915/X (buf_8)
     5.523  u_dac_sum/pair_low[14]/D          required 5.274, slack -0.249

================================  ================  ================  ================
figure (after setup repair)       placement 5       placement 6       placement 7
================================  ================  ================  ================
cells without ABC buffers         25,312            22,747            22,747
carrier reset registers           1 (merged)        4, 33 um          4, 33 um
pair-sum registers                centre of band    east end          east end
setup WNS, clk_dsp                -0.316 ns         -1.167 ns         -0.249 ns
setup WNS, clk_qtr                +1.818 ns         -0.227 ns         -0.227 ns
setup TNS, all groups             -3.0 ns           -7.2 ns           -1.2 ns
hold WNS (ideal clocks)           -0.841 ns         -0.497 ns         -0.497 ns
cell area                         436,494 um2       406,366 um2       407,179 um2
================================  ================  ================  ================

clk_dsp now lies within 5% of its period. Its remaining misses are still u_carrier0 into pair_low,
whose 17-bit adder takes 2.5 ns of the 4.05 ns outside the carrier. The floorplan and scan check
passes (0 misses, band utilization 59.3%). Every figure rests on the carrier's placed views with a
planned tree and is an estimate. Clock tree, hold repair, routing, overflow and DRC were not run.
