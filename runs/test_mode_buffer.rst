test_mode buffered at placement
===============================

test_mode reaches 27 loads on the top: the four carriers' test_mode pins, the carrier reset
synchronizers, the three divider clock gates, the modem and control clock muxes and the test logic
around them. The functional SDC holds it at 0 and the shift SDC at 1, so in every session of the
flow the port is a constant.

Cause
-----

OpenROAD's resizer passes over a driver that case analysis makes constant. buffer_ports leaves
such an input port alone, and repair_design, in the placement and in every later stage, skips the
port and every gate behind it that the constant reaches. The placed top of e75391d shows both.
The port drove 24 loads itself with a 1.69 ns edge, and its loads saw up to 3.24 ns. The inverter
_1055_ (sg13g2_inv_1), which takes the inverted test_mode to four gates, left 1.84 ns at its loads
against the flow's 1.0 ns limit, and repair_design never touched it.

The net therefore reached the route unrepaired. In release 1.0 the ECO's kept round read the
carriers' test_mode pins at 2.04 to 2.76 ns (views 0.45 ns), and the reset cells at up to 2.76 ns
(limit 2.507 ns), see runs/cll_top_place_9.rst. The boundary stage then gave the 37 loads of the
routed net 8 sg13g2_buf_8 behind one sg13g2_buf_16 (runs/cll_top_boundary_2.rst).

Fix
---

flow/scripts/place.tcl frees every input port that the SDC holds by case analysis before
buffer_ports and repair_design, and holds it again at its value before setup repair. At both
levels that port is test_mode, because the flow already frees scan_en. Its net is then buffered
and repaired like any other input, to the flow's 1.0 ns edge at the top and to the views' 0.45 ns
at the carrier pins. The later stages hold test_mode again, so their repairs leave the net as
placement built it.

flow/scripts/top/boundary.tcl no longer buffers nets driven by a port. It still buffers carrier
pins over their edge, and it now stops with an error when a slow load sits on a net that an input
port drives itself, because the placement should have buffered that port.

Runs
----

``make carrier-place`` and then ``make top-place CARRIER_VIEW_STAGE=3_place`` (the CI setting,
NUM_CORES = 4) ran in an empty build, first on e75391d and then with the new place.tcl. The same
global placement fed both top runs, so the difference lies in the port buffering and the repairs
after it. The placed top was read in a scratch OpenROAD session that is not committed. It walked the
net from the port through buffers and inverters, and it read slews at the slow scene with the
placement estimate. Every figure of the net was the same with test_mode held, as in the flow's SDC,
and with it freed. The violation counts were read with it freed.

.. list-table:: test_mode on the placed top (slow corner, placement estimate)
   :header-rows: 1

   * - figure
     - e75391d
     - this change
   * - loads driven by the port itself
     - 24
     - 1 (input buffer, sg13g2_buf_2)
   * - buffers on the net
     - none
     - 13 (1 input, 4 fanout, 7 wire, 1 load slew)
   * - largest fanout of a driver
     - 24 (OpenSTA's check: 20, limit 8)
     - 5
   * - edge at the port
     - 1.69 ns
     - 0.04 ns
   * - worst edge at a load
     - 3.238 ns (u_modem_if/u_bb_clock_mux.u_cell/S)
     - 0.577 ns (_1081_/S)
   * - carriers' test_mode pins
     - 2.635 to 3.236 ns
     - 0.097 to 0.180 ns
   * - slew violations at the flow's limits
     - 48 (36 on test_mode and the gates behind it)
     - 8 (the same 8 as before, in u_search and u_carrier2)
   * - fanout and capacitance violations
     - 1 and 2 (test_mode 1.23 pF, _1057_/Y)
     - none

Repair sized _1055_ up to sg13g2_inv_2. The place stage's summaries::

    e75391d   setup_wns -0.138 setup_tns -0.286 hold_wns -0.448 cells 46580 buffers 9148 cell_area 689142 core_fill 91.5
    change    setup_wns -0.138 setup_tns -0.286 hold_wns -0.448 cells 46595 buffers 9163 cell_area 689439 core_fill 91.5

The 15 added cells consist of the input buffer and 14 buffers from repair_design, 12 of them on
test_mode. Timing did not change.

The carrier's test_mode reaches no cell, so buffer_ports passes it over whether it is held or
freed. Apart from its wall time, the place log differs from that of e75391d only in the line that
names the freed input. The summary is unchanged
(``setup_wns -0.107 setup_tns -0.195 hold_wns -0.556 cells 42362 buffers 4236 cell_area 575061``),
and 3_place.odb is byte for byte the same file, so make did not redo the views or the top's
synthesis.

.. list-table:: Wall time, 4 threads
   :header-rows: 1

   * - stage
     - e75391d
     - this change
   * - carrier synthesis
     - 62 s
     - not redone
   * - carrier placement
     - 217 s
     - 256 s
   * - top synthesis
     - 56 s
     - not redone
   * - top placement
     - 688 s
     - 691 s
   * - whole command pair
     - 19 min 13 s
     - 15 min 49 s

The second carrier placement shared the machine with the scratch sessions.

Not run or not checked
----------------------

- The boundary stage was not run. It runs only in the top's final stage, on a routed top, and
  no route was built. The edited script is complete Tcl, its 12 procs load in an OpenROAD session
  with the scripts that it sources, and every command that it calls exists there. edge_misses
  ran on report_check_types output of both placed tops (the flow's limits, the same file for
  every scene). On e75391d it stopped with ``u_carrier0/test_mode in func_slow has an edge of
  3.24 ns from port test_mode, which the placement left unbuffered``. On this change it returned
  four u_carrier2 pins.
- The tree, route, ECO and final stages were not run, and neither was sign-off. After placement no
  stage repairs the net, so legalization in those stages and the routed extraction of its wires
  were not judged against 2.507 ns or the views' 0.45 ns. The worst placed edge leaves a wide
  margin below those limits.
- The shift mode was not timed. It holds test_mode at 1 on the same net.
