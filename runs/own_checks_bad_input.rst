Own checks on bad inputs
========================

Flat timing
-----------

scripts/flat_timing.tcl links cll_top with the cll_carrier netlist in all four carrier instances,
reads the mode's SDC and times one mode at one corner with propagated clocks. Its defaults are
the sign-off runs of both levels. Neither had a routed layout yet, so we ran it on netlists
written by write_verilog from build/cll_carrier/3_place.odb and build/cll_top/3_place.odb, with
no parasitics (TOP_SPEF=none, CARRIER_SPEF=none).

For the bad input, one sg13g2_nand2_1 in a scratch copy of the carrier netlist (instance _0602_)
was renamed to sg13g2_nand2_9, which no library holds::

    Warning 198: cll_carrier_unknown_cell.v line 28683, module sg13g2_nand2_9 not found. Creating black box for _0602_.
    FAIL 4 instances without a library cell, first u_carrier0/_0602_ (sg13g2_nand2_9)

It exited with status 1 before any timing. A carrier SPEF path that did not exist gave
``FAIL missing input .../cll_carrier_fast.spef``, and the defaults give
``FAIL missing input .../build/signoff/cll_top/layout/final.v`` until the top's sign-off run
exists. A SPEF that leaves some loads of a net out also stops the run. The placement estimate
of the top (estimate_parasitics -placement, written as SPEF) did that on eight scan-out
drivers::

    FAIL 0 drivers without parasitics and 8 with some loads left out, first output13972/X

On the unchanged placed netlists every run fails on negative slack. The top and the carrier had
no clock tree yet, so each clock is propagated through one unbuffered net, with latencies of
tens of nanoseconds. The figures below show what the script reports and say nothing about the
design's timing:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup WNS (group)
     - worst hold WNS (group)
     - exit status
   * - func, slow
     - -42.994 ns (clk_bb)
     - -75.447 ns (clk_qtr)
     - 1
   * - func, fast
     - -18.393 ns (clk_bb)
     - -31.067 ns (clk_qtr)
     - 1
   * - shift, slow
     - -28.102 ns (clk_dsp)
     - -75.447 ns (clk_qtr)
     - 1
   * - shift, fast
     - -3.006 ns (clk_dsp)
     - -31.067 ns (clk_qtr)
     - 1

Once the carrier was routed, we read its sign-off export (`signoff run signoff/cll_carrier.toml
--only parasitics` into a scratch folder) with the placed top. The carrier's SPEF, written with
the divider ``|``, was read into all four instances with no warning, and the run ended with the
same kind of misses (func, slow: setup WNS -18.521 ns on clk_dsp, hold WNS -26.015 ns on clk_qtr).
A run that passes has not been seen, because no routed top exists.

On the routed top (sign-off layouts and SPEF of both levels), the first run stopped with
``FAIL 642 drivers without parasitics and 0 with some loads left out, first clkload0/X``: the
clock tree's dummy loads and unread outputs drive nets without loads, which sign-off's SPEF leaves
out. The script now counts such drivers in a note and fails only on a driver whose net has a load.
For the bad input, the top's slow SPEF was cut after its 19,999th net::

    note: 879 drivers without parasitics drive no load (dummy loads, unread outputs)
    FAIL 20352 drivers with loads have no or partial parasitics, first adc_data[0]

and the script exited with status 1.

The flat run of the first routed layout with the neighbour cancellation (728a60c
with the ECO of a926c52) failed in func mode at the slow corner by -5.503 ns
(clk_qtr) and -4.687 ns (clk_dsp) at 320 endpoints each, all inside the
carriers' u_cancel: the top's SDC does not reach the carrier's two-cycle paths.
scripts/open_flat.tcl now reads the carrier SDC's block from its heading
NEIGHBOUR CANCELLATION on with each carrier as the current instance, and fails
when the block, a multicycle path in it, or a match for one of its register
sets is missing. For the bad input, the run was given the carrier's shift SDC
as CARRIER_SDC (no parasitics read)::

    FAIL /work/main/flow/cll_carrier.shift.sdc: no NEIGHBOUR CANCELLATION block

and exited with status 1. With the func SDC it printed ``carrier exceptions:
6 multicycle paths of .../flow/cll_carrier.func.sdc in u_carrier0 u_carrier1
u_carrier2 u_carrier3``, and the clk_qtr and clk_dsp groups read +0.284 and
-0.219 ns (the latter at the carrier boundary, listed in signoff/pending).

Clock skew and insertion
------------------------

scripts/clock_skew.tcl loads the same flat design in func mode and computes the arrival at every
register and SRAM clock pin from the timing graph. It checks the insertion delay against 4.6 ns,
the spread within each clock and at the crossing registers among clk_dsp, clk_half and clk_qtr
against 0.6 ns, and the window of each carrier's three clock pins against 0.15 ns.

For the bad input, the clk_half pin of u_carrier2 was left unconnected in a scratch copy of the
placed top netlist. Beside the misses of the unbuffered placed clocks, it printed::

    u_carrier2  no arrival
    FAIL slow_1p08V_125C 609 sinks with no clock arrival, first u_carrier2/feedback_port[0]$_DFF_PN0_/CLK
    FAIL slow_1p08V_125C u_carrier2/clk_half has no clocked load inside the carrier

and exited with status 1. On the unchanged placed netlists, without parasitics, every clock is
one net, so the spread within a clock reads 0.000 ns while the insertion and the crossing skew
are far over their limits:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion clk_dsp, clk_half, clk_qtr
     - worst crossing skew
     - carrier pin window
     - exit status
   * - slow
     - 40.171, 36.448, 47.759 ns
     - 11.311 ns (clk_half to clk_qtr)
     - 11.311 ns
     - 1
   * - fast
     - 18.693, 16.954, 22.223 ns
     - 5.270 ns (clk_half to clk_qtr)
     - 5.270 ns
     - 1

With the routed carrier and the placed top (slow corner), the insertion of clk_dsp came to 2.861
ns, and the spread within clk_dsp to 1.847 ns, most of it the top's unbuffered clk_dsp net.

IR drop along the carriers' pins
--------------------------------

scripts/ir_straps.py takes the carriers' placement and the TopMetal2 straps and vias from the
top's database, the TopMetal1 supply pins from the carrier's LEF and the sheet resistance of
TopMetal1 (0.021 ohm/sq) from the technology LEF. It spreads the carrier's current over its pins
by length and computes the drop between two TopMetal2 vias (i r L² / 8) and from a pin's end to
its last via (i r L² / 2). The carrier's sign-off run has no power figure yet, so the script used
214 mW, a vectorless report_power of the placed carrier (typical corner, input activity 0.1,
placement parasitics).

For the bad input, four TopVia2 vias were removed from a scratch copy of
build/cll_top/3_place.odb, on the VDD pin of u_carrier0 at x 28.8 um between y 400 and 700 um::

    u_carrier0  VDD    10   156        4  378.00   52.94   1.9074   0.1766  x 28.80, y 536.96 um
    FAIL u_carrier0 VDD: 4 TopMetal2 crossings of its pins have no via
    FAIL static IR drop 3.1766% in all, limit 3.0% of 1.08 V

A carrier LEF path that did not exist gave ``FAIL missing input .../cll_carrier_missing.lef``.

On the unchanged placed top, the worst drop along a pin is 0.2008 mV (0.0186%), on the VSS pins'
north ends, where 61.35 um of pin lie beyond the last TopMetal2 strap. Neither level has an IR
figure from sign-off yet, so each is counted at its 1.5% limit, and the total misses:

.. list-table::
   :header-rows: 1

   * - part
     - ir_drop_pct
     - source
   * - cll_carrier
     - 1.5000
     - its limit (no sign-off figure)
   * - cll_top
     - 1.5000
     - its limit (no sign-off figure)
   * - carrier pins between straps
     - 0.0186
     - ir_straps.py on build/cll_top/3_place.odb
   * - total
     - 3.0186
     - limit 3.0

Note that the split of 1.5% to each level leaves nothing for the drop along the pins, so the
levels' own figures must come in at least 0.02% under their limits together. With stand-in
reports of 1.2% (carrier) and 1.3% (top) the same database gave a total of 2.5186% and
``PASS IR drop along the carriers' TopMetal1 pins``, with exit status 0.

Not checked: the current is spread evenly along each pin, although the SRAMs in the carrier's
south-west corner draw more than the logic. The TopVia2 resistance is left to the top's own IR
figure.

Scan-shift simulation
---------------------

scripts/scan_shift_sim.py writes the level's netlist from its database with write_verilog and
takes each chain's length from the stitch stage's log (``scan chain k: N flops``), after checking
that the log puts exactly the netlist's scan flops on chains. At the top, chain k runs through
chain k of u_carrier0 to u_carrier3 and then the top's own chain k, so its length is four carrier
lengths plus the top's, and the carrier copies are simulated from the carrier's netlist. The
testbench (scripts/scan_shift_sim.sv) holds test_mode, scan_en and the reset pins high, runs
clk_dsp at 50 MHz (at the carrier, clk_half and clk_qtr get the same clock) and shifts 0011
repeated with a 16-bit marker that holds the chain number. From cycle L on, each scan_out bit
must equal the bit shifted in L cycles earlier, and the marker's arrival gives the length the
netlist really has. Icarus Verilog runs the kit's cell and SRAM models, with the cell models
from a scratch copy in which every flop primitive has a 0.1 ns output delay.

.. list-table::
   :header-rows: 1

   * - database
     - expected lengths
     - result
     - run time
   * - build/cll_carrier/3_place.odb
     - 501, 501, 501, 499
     - PASS
     - 13 s
   * - build/cll_carrier/4_cts.odb and 6_final.odb (scratch copies)
     - 501, 501, 501, 499
     - PASS
     - 12 s each
   * - build/cll_top/3_place.odb with build/cll_carrier/3_place.odb
     - 2744, 2744, 2744, 2735
     - FAIL, X on every scan_out
     - 6 min
   * - the same top with its stale scan_out nets renamed (scratch copy)
     - 2744, 2744, 2744, 2735
     - PASS, every marker at its expected cycle
     - 7 min

The top fails on a fault of the written netlist. Where a carrier's chain already reached
scan_out, the stitch stage connects the port to the end of the top's own chain and keeps the old
net, which still carries the port's name (``scan_out[0]``) and still joins u_carrier3 to the
first flop of the top's chain. write_verilog writes that name without escaping, so in the
netlist it becomes the port bit itself, driven both by the old net's buffer and by the port's
``assign``::

    WARNING cll_top.v: net scan_out[0] is not on port scan_out[0] (the port is on scan_out[0]13971), and the written netlist joins the two
        0      2744      never  FAIL wrong 88 first 2744 seen xxxxxxxxxxxxxxxxxxxxxxxx

The database itself is connected as intended, which the renamed copy shows. The fix belongs in
the stitch stage (rename the kept net before the port moves). Until then every netlist that
write_verilog writes from the top's database has the fault.

For the bad inputs, two scratch copies of build/cll_carrier/3_place.odb were changed by odb.
In the first, the SCD pin of the 251st flop of chain 1 (``kp_shift[0]``) was disconnected. In
the second, the SCD nets of the 101st and 301st flops of chain 2 were swapped, which leaves a
200-flop loop outside the chain::

    cut:      1       501      never  FAIL wrong 88 first 501 seen xxxxxxxxxxxxxxxxxxxxxxxx
    swapped:  2       501        301  FAIL wrong 9 first 509 seen 001100110011001100110011

Both exited with status 1 and the other chains passed. The default databases
(build/LEVEL/6_final.odb) gave ``FAIL no database .../build/cll_top/6_final.odb`` for the top.

Not checked:

* No routed top exists, so the top has been simulated only at placement.
* The carrier's 4_cts.odb and 6_final.odb were copied from build/ while the carrier was being
  rebuilt, and the 6_final.odb came from the build before that. Their lengths were taken from
  the current stitch log, which gives the same four lengths.
* The carrier's routed netlist also passed with the kit's models unchanged, so the loss of bits
  behind a clock tree has not been seen here. The output delay is kept for the top's deeper
  trees.
* The simulation has no delays, so shift timing is left to the sign-off's shift mode. Two
  neighbouring flops that trade places in a chain still form the same shift register, which no
  flush can see.

Four-state simulation
---------------------

scripts/four_state_sim.py compiles the RTL of cll_top in the order of design.json with the kit's
SRAM model (FUNCTIONAL) and the cell models behind the clock gate and clock multiplexer wrappers,
and runs the testbench scripts/four_state_sim.sv in Icarus Verilog. No register has an initial
value. The three clocks run, the resets are asserted from time zero for their minimum lengths
(12 clk_dsp, 7 clk_bb and 13 clk_cfg cycles) and released, every other input is held idle, and
the control outputs are sampled on each falling clk_dsp edge for 500 cycles after the last
release. The run fails on any X or Z and lists the outputs that showed one. It also fails when
adc_phase changes in fewer than half of the watched cycles or bb_ready is low at the end (see
the probe below).

On the RTL in the working tree, in which the divider counter is cleared synchronously and has
no asynchronous clear, it passed in about 2 s:

.. list-table::
   :header-rows: 1

   * - output
     - state after release
     - value at the end
   * - bb_ready
     - known
     - 1
   * - cfg_ack
     - known
     - 0
   * - cfg_rdata
     - known
     - 0x00000000
   * - cfg_irq
     - known
     - 0
   * - adc_phase
     - known
     - toggling (499 changes)
   * - dac_data
     - known
     - 0x0000
   * - scan_out
     - known
     - 0000

For the bad input, a scratch copy of rtl/cll_ctrl_if.sv lost ``cfg_rdata <= '0;`` from its
reset branch and was simulated in place of the original (``--replace``)::

    cfg_rdata  unknown from 265.9 ns
    X or Z on: cfg_rdata
    four-state: FAIL

It exited with status 1. A probe with a copy of rtl/cll_clkgen.sv whose divider counter had no
clear at all first passed: the unknown counter never let the release register load, the DSP
logic stayed in reset, and every output held a known reset value. The activity condition was
added for that case, and the probe now fails with ``adc_phase changed 0 times, bb_ready is 0 at
the end``.

Not checked: the inputs are idle, so registers that only data or a control access would bring
out (the datapath, the channel table) are not reached.

Utilization
-----------

scripts/utilization.tcl (openroad) reads both levels' databases and their floorplan databases
(2_2_floorplan.odb) and gives the utilization of the specification's chapter Floorplan. At the
carrier it is the standard cells and both SRAMs over the core. At the top it is the top's own
cells and SRAM over the core less the four carrier outlines and the measured channels between
them, which here is the band above the carrier row. Fill and decap cells (LEF class CORE
SPACER) are not logic and are not counted. Every other standard cell is counted, tap cells
included (the kit has none). The floorplans are sized in whole rows of 3.78 um, so one row of
the height the figure is taken over is the tolerance: 54% / 322 rows = 0.17 points at the
carrier and 52% / 72 band rows = 0.72 points at the top. A figure further below its target
fails, and so does a missing or wrong database.

.. list-table::
   :header-rows: 1

   * - level
     - target
     - floorplan
     - placed (3_place.odb)
     - routed (6_final.odb)
   * - cll_carrier
     - 54%
     - 54.3%
     - 56.1%
     - 59.1% (41,497 fill and decap cells, 364,517 um², left out)
   * - cll_top
     - 52%
     - 53.4%
     - 56.9%
     - not built

On the same placed top, scripts/check_floorplan.tcl gives 59.4%, because it counts three
channels at the 30 um limit where this script counts the measured 20.16 um.

For the bad input, a scratch copy of build/cll_carrier/3_place.odb got 40 more rows and a core
and die 151.2 um taller::

    utilization                         54.3%        49.9%
    FAIL cll_carrier utilization 49.9% is below 54% by more than one row (0.15 points of 362 rows)
    1 failures

It exited with status 1. With the defaults, before the top's final database exists, it gives
``FAIL no database .../build/cll_top/6_final.odb`` and exits with 1.

Hand-off views
--------------

``make views`` (flow/scripts/views.sh) copies or extracts the hand-off views into build/views and
ends with scripts/views_manifest.py, which lists each file with its size and SHA-256 and fails,
writing no manifest, when a file is missing or empty. Before the copies, flow/scripts/views_gds.py
checks that the top's GDS places cll_carrier four times and that the cell holds, cell by cell and
layer by layer, the same merged geometry and labels as the carrier's own GDS.

For the bad input, the manifest step was run on a scratch folder (build/views_bad) in which
cll_top.shift.sdc had been emptied and cll_top_slow.spef was left out, with a stale manifest.txt
in place::

    FAIL views: build/views_bad/cll_top.shift.sdc is empty
    FAIL views: build/views_bad/cll_top_slow.spef is missing

It exited with status 1 and removed the stale manifest. With both files restored it gave
``PASS views: 4 files in build/views_bad/manifest.txt``. For the layout check, one Metal2 shape
(layer 10/0) was removed from the cll_carrier cell of a scratch copy of the carrier's GDS::

    FAIL views_gds: cll_carrier in build/cll_top/6_final.gds differs from build/views_bad/cll_carrier_cut.gds in cell cll_carrier, layer 10/0

with exit status 1. On the build of commit 551d799 both steps pass (``PASS views: 19 files in
build/views/manifest.txt``).

A plain count of shapes would not do here. The GDS writer reads the cells that both levels use
(standard cells, the SRAM's inner cells, vias) from the kit's GDS and again from the carrier's,
and keeps both copies, so the top's file holds those shapes twice (1,165 cell layers at twice the
carrier's count). The geometry is the same, and sign-off's DRC and LVS ran on that file.

flow/scripts/carrier/lef_antennas.py, which adds the antenna areas to the carrier's LEF in the
abstract rule, stops on a pin that it cannot match and reads its LEF back through OpenROAD's
reader. For the bad input, the pin sum_clip was renamed sum_clamp in a scratch copy of the LEF::

    FAIL lef_antennas: LEF pin sum_clamp is not a signal pin of the database

It exited with status 1 and left the file as it was. On the final database and on the placed one
that CI uses it passes, with test_mode, which reaches no cell, listed as the one pin without a
gate area.

Not checked: the views rule reads none of its views back into a timer. In one probe, the top's
netlist and slow SPEF from build/views were linked in OpenSTA with the carrier's slow Liberty and
left 78 drivers unannotated, none of them with a load. The SPEF below its header (line 13 on) is
byte for byte the one sign-off extracted, at every corner and for both levels.

Exceptions across the DSP clocks
--------------------------------

scripts/sdc_crossings.tcl (``make sdc-crossings``) judges the functional SDC at three levels:
the carrier's on its synthesized netlist, the top's on its synthesized netlist with the carrier's
abstract and slow view, both in openroad, and the flat design that scripts/open_flat.tcl opens
in sta, on the same two netlists without parasitics. Every set_multicycle_path, set_false_path,
set_max_delay, set_min_delay and set_clock_groups is recorded where it is called, under the
current instance that open_flat.tcl sets for each carrier, and then applied unchanged. After
reading, the clocks of each -from, -to and -through object are taken from the design: a
register has the clocks that the timer brings to its clock pins, a port those of its input or
output delays, and any other pin or net those of its fan-in startpoints or fan-out endpoints.
An exception fails when its launch and capture sides can hold two different clocks among
clk_dsp, clk_half and clk_qtr, and when it has no -from or -to, an object that matches nothing
or a startpoint or endpoint without a clock. The check then judges again every exception that
write_sdc lists, so one set around the recorded commands fails too.

all_registers -clock was tried first for the register clocks. At the top it lists every
register behind the swallowing gates as a clk_dsp register as well (clk_dsp 3,248 registers
against 125 with the timer's clock arrivals), while the timer times those registers on clk_half
or clk_qtr alone, so the check reads the arrivals instead.

The runs used the synthesized netlists of the release build and the unchanged release 1.0
carrier SDC. For the corrected copy, the four set_multicycle_path lines of the own model and the
back rotation (lines 104, 105, 116 and 117) were taken out of a scratch copy. The register sets
stay, because open_flat.tcl fails unless model_registers, back_registers, corrected_registers
and export_registers match registers in every carrier. The bad copy adds
``set_false_path -from [get_clocks clk_half] -to [get_clocks clk_dsp]`` at the end of the
corrected one, inside the block that open_flat.tcl applies.

.. list-table::
   :header-rows: 1

   * - carrier SDC
     - cll_carrier
     - cll_top
     - flat
   * - release 1.0
     - FAIL, 4 of 6
     - PASS, 28
     - FAIL, 16 of 52
   * - without the own model and back rotation paths
     - PASS, 2
     - not read there
     - PASS, 36
   * - the same with the clk_half to clk_dsp false path
     - FAIL, 1 of 3
     - not read there
     - FAIL, 4 of 40

On release 1.0's carrier SDC the carrier level printed::

    FAIL flow/cll_carrier.func.sdc:104 set_multicycle_path 2 -setup -end -from [get_clocks clk_qtr] -to $model_registers
         from clock clk_qtr (clk_qtr) to 64 registers (clk_dsp): can apply clk_qtr to clk_dsp
    FAIL flow/cll_carrier.func.sdc:105 set_multicycle_path 1 -hold -end -from [get_clocks clk_qtr] -to $model_registers
         from clock clk_qtr (clk_qtr) to 64 registers (clk_dsp): can apply clk_qtr to clk_dsp
    FAIL flow/cll_carrier.func.sdc:116 set_multicycle_path 2 -setup -start -from $back_registers -to $corrected_registers
         from 176 registers (clk_dsp) to 82 registers (clk_qtr): can apply clk_dsp to clk_qtr
    FAIL flow/cll_carrier.func.sdc:117 set_multicycle_path 1 -hold -start -from $back_registers -to $corrected_registers
         from 176 registers (clk_dsp) to 82 registers (clk_qtr): can apply clk_dsp to clk_qtr
    ok   flow/cll_carrier.func.sdc:127 set_multicycle_path 2 -setup -from $export_registers -to [get_cells -filter "ref_name =~ sg13g2_*df*" u_cancel/cancel_out*]
         from 177 registers (clk_dsp) to 16 registers (clk_dsp): inside clk_dsp
    FAIL sdc crossings cll_carrier: 4 of 6 exceptions read and 4 of 6 held by the timer can apply between two of clk_dsp clk_half clk_qtr or could not be judged

The flat level failed on the same four lines in each of u_carrier0 to u_carrier3
(``FAIL flow/cll_carrier.func.sdc:104 in u_carrier0 set_multicycle_path 2 -setup -end ...``),
passed the export paths in each carrier and the top's 28 exceptions, and ended with
``FAIL sdc crossings flat: 16 of 52 exceptions read and 10 of 41 held by the timer ...``. The
corrected copy gave ``PASS sdc crossings cll_carrier: 2 exceptions read and 2 held by the
timer, none between two of clk_dsp clk_half clk_qtr`` and ``PASS sdc crossings flat: 36
exceptions read and 31 held by the timer``. The bad copy gave::

    FAIL build/sdc_crossings_bad/half_to_dsp.sdc:127 set_false_path -from [get_clocks clk_half] -to [get_clocks clk_dsp]
         from clock clk_half (clk_half) to clock clk_dsp (clk_dsp): can apply clk_half to clk_dsp
    FAIL sdc crossings cll_carrier: 1 of 3 exceptions read and 1 of 3 held by the timer can apply between two of clk_dsp clk_half clk_qtr or could not be judged

and the same line once in each carrier at the flat level. Every failing run exited with status
1. At the top, the reset bounds pass inside clk_dsp (rst_dsp_n into u_dsp_sync and
u_stop_sync) and every other exception has clk_bb or clk_cfg on one side, for example
``from clock clk_bb (clk_bb) to 32 registers (clk_qtr): only one side on a DSP clock``.

More bad inputs were each added to the corrected copy and run at the carrier level. Each of
these failed with status 1:

.. list-table::
   :header-rows: 1

   * - added line or change
     - reason printed
   * - ``set_false_path -from [get_clocks clk_half]``
     - no -to, so it reaches every endpoint
   * - ``set_false_path -from [get_clocks clk_dsp] -to u_cancel/nothing_here*``
     - -to u_cancel/nothing_here* matches nothing
   * - ``set_clock_groups -asynchronous -group clk_dsp -group {clk_half clk_qtr}``
     - clk_dsp and clk_half are in different clock groups
   * - ``set_max_delay 5 -from [get_ports ref_iq*] -to [get_clocks clk_dsp]``
     - from 32 ports (clk_qtr) ... can apply clk_qtr to clk_dsp
   * - ``set_false_path -from clk_half -to u_cancel/model_i*`` (names, no objects)
     - from clock clk_half ... to 16 registers (clk_dsp): can apply clk_half to clk_dsp
   * - ``sta::set_false_path -from [get_clocks clk_qtr] -to [get_clocks clk_dsp]``
     - not recorded, failed as held by the timer (can apply clk_qtr to clk_dsp)
   * - an unclosed bracket
     - ``FAIL sdc crossings cll_carrier: .../case_parse.sdc: STA-0341``
   * - a netlist path that does not exist
     - ``FAIL sdc crossings cll_carrier: missing input /tmp/none.v``

``set_multicycle_path 2 -from [get_clocks {clk_dsp clk_qtr}] -through [get_pins
u_cancel/export_i*/Q] -to [get_clocks {clk_dsp clk_qtr}]`` passed, because only clk_dsp
launches a path through those pins and only clk_dsp captures one. With the top's placed
database of the release build as its input, the top level also judged the six scan link
exceptions, which the SDC sets only once scan flops exist, and passed all 34.

``make sdc-crossings`` (4 threads) took 36 s on the netlists that CI builds (carrier-place,
then top-synth with the placed carrier's views), with the same verdicts as above, and 46 s on
the release netlists with a load average near 13. The flat level takes 28 to 38 s of that. In
one timed run, 23.6 s of its 26 s in open_flat.tcl went to reading the top's SDC, whose port
budgets measure each clock's mean arrival on the flat design.

Not checked:

* CI's top netlist has no scan flops, so the top's scan link exceptions are judged only when a
  placed database is given (CROSSINGS_TOP_NETLIST).
* The flat level runs on the synthesized netlists, not on the sign-off layouts that flat timing
  reads. A name pattern in the carrier's block that matches other registers after placement,
  resizing or scan insertion is not seen there.
* A register with more than one clock counts them all. At the top, each carrier is one cell
  with three clock pins, so an exception to any carrier pin counts all three clocks and fails.
* A -through object is traced through disabled and constant arcs as well, so it can name
  clocks that the mode never times through it.
* Only the functional SDC is judged. The shift SDC, the flow's own bound on scan_en in
  flow/scripts/open_level.tcl (set_max_delay and set_false_path -hold with no -to, which the
  check would fail), and set_disable_timing, set_case_analysis or set_clock_sense, which can
  also remove paths between clocks, are not judged.
* An exception that a later one overrides is still judged on its own.
* open_flat.tcl names the four register sets of release 1.0. An SDC that renames them fails
  flat timing and the flat level of this check until that list follows.
