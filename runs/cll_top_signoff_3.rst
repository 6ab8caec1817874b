cll_top sign-off 3: fill, stitch, slow stages
=============================================

Build of commit f39f8cb. Against sign-off 2 (build of b809006) it changes only
flow scripts: the ECO puts the fill back before a round without edits ends its
loop, the stitch matches escaped first-stage names and never lets a
synchronizer's first stage launch a link that gets a lockup latch, the top's
repair_design at global route keeps 20% slew and capacitance margins, the
ECO buffers every gate whose own stage takes over 0.6 ns on a failing path,
and incremental global routes write no congestion report. The carrier's
stages ran again on their edited scripts and gave the same database, so its
views kept their stamps. Flow stages on 4 threads, detailed routing and the
ECO on 8. The summer fence of runs/cll_top_fence_1.rst is not in this build.

Sign-off 2's DRC
----------------

Every NW.b and pSD.b marker of sign-off 2 lay at a gap between two cells, and
the top's final DEF held no fill cell at all (``grep -c sg13g2_fill_`` gave 0,
against 41,456 in the carrier). The ECO's log shows why::

    round 2: 0 nets to route again

The loop took the fill out before legalizing each round and ended on a round
without edits before putting it back. The fill now goes back first, and this
build's final DEF holds 49,557 fill cells.

The metal1_pin_Offgrid markers lay inside the kit SRAM's own column drivers
(RM_IHPSG13_1P_BLDRV, a pin at x = 3,098.469 um), inside each carrier. Sign-off
treats the kit's macros as black boxes and checks a block of our own whole
unless an earlier run passed drc and lvs on the same GDS. The carrier's own
sign-off ran at the same time as the top's in sign-off 2 and had emptied its
report, so the carrier's contents were checked down into its SRAMs. This time
the carrier's sign-off finished before the top's began.

Stages
------

================================================ ========= ========= ========
stage (slow corner)                                WNS (ns)  TNS (ns)  hold (ns)
================================================ ========= ========= ========
placed, ideal clocks                                -0.010    -0.010    -0.414
tree and repair, estimated wires                    -0.186    -0.186     0.000
global route after repair, flow's estimate          -0.038    -0.038     0.000
ECO round 0, sign-off's extraction, before edits    -1.358    -5.038     0.000
ECO round 1                                         -1.052    -1.496     0.000
ECO round 2                                         -0.207    -0.217     0.000
ECO round 3 and final stage                         -0.207    -0.207     0.000
sign-off (partial, see below)                       -0.207    -0.207    +0.054
================================================ ========= ========= ========

Placement matched sign-off 2 (legalized HPWL 2,386,480 um against 2,380,186).
Before the ECO, u_carrier0's tx_data[9] drove 0.312 pF toward the summer
(3.473 ns from its clock pin). The ECO's 202 buffers beside carrier outputs
and its slow-stage buffer on the pair adder's carry node brought the pair
sums from -1.358 to -0.207 ns::

     1    0.019    0.109    0.107    7.484 ^ u_dac_sum/_453_/Y (sg13g2_nand2_2)
     1    0.277    0.081    0.168    7.652 ^ u_dac_sum/stage_buffer15785/X (sg13g2_buf_16)
     2    0.219    0.104    0.404    8.056 ^ u_dac_sum/place11227/X (sg13g2_buf_16)
     1    0.036    0.655    0.588    8.644 ^ u_dac_sum/_456_/Y (sg13g2_xnor2_1)

The one endpoint left, u_dac_sum/pair_low[15], misses through the adder's
last xnor. Its stage takes 0.588 ns, just under the 0.6 ns threshold, and the
kit has no larger xnor2.

Sign-off
--------

Two runs with ``--only``: every check but the functional ones and drc
(``signoff run signoff/cll_top.toml --only lock,size,equiv,rtl,structure,
crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,
goals,faults,record -j 6``), and drc alone (``--only drc -j 6 --out
build/signoff_top_drc``). bench, coverage, mutants and gatesim were not run:
the RTL is that of sign-off 2.

- crossings: every scheme passes. The only failure left is that the pending
  row for the reset synchronizers now matches nothing, so the row goes.
- slack: setup func slow -0.207 ns at 1 of 8,710 endpoints, hold met in both
  modes at both corners (worst +0.054 ns).
- electrical: capacitance at 3 pins (315.8 fF worst), down from 7. Each is an
  sg13g2_buf_1 of the place stage driving one register-bus bit into two
  carriers with their edge diodes. The ECO's repair_design found them but its
  session has no parasitics (EST-0027, wire load models), so it sized nothing.
- drc: every deck clean in 1,776 s on 6 cores. The carrier was checked as a
  black box on its own passing run, and the kit's SRAMs as black boxes. The
  only failure is that the pending row for the rules now matches nothing, so
  the row goes.
- lvs, antenna, routing, grid, ir, clocks, constrained, exceptions, sdc pass.
- goals: die area over the locked goal, as in sign-off 2; the bench figures
  are missing because the bench was not run. record fails on the changed
  slack and on power (168.98 mW without the bench's workload).
- levels: OPEN, since the carrier is OPEN on test=adjacent.

Stricter antenna deck
---------------------

The kit's antenna deck counts a driver that only a higher metal joins, so it
passes most wires into a hardened block. A copy that counts no diode and no
driver of that kind (the kit's antenna.drc with its diode test set to 0 and
each ratio taken as 0 only where a diode of over 0.16 um2 is on the net) ran
on build/cll_top/6_final.gds in 17 minutes. It reached its last rule (Ant.i)
and wrote a report with 31 rule categories and no marker. Its exit status was
not kept, so this is read from its log and report only.

The hand-off views (``make views``) were built from this build and passed
their manifest step (19 files).
