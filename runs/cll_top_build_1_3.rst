Top build of release 1.3
========================

The top was laid out again from the RTL of 48af6ca (the search filter, run record Trainings beside
trained neighbours) with the flow of release 1.2. The carrier is release 1.2's: ``make
carrier-final`` rebuilt it from the same files, its route came out byte for byte the same, and the
ECO, final and abstract stages were taken from the earlier build by content. Its sign-off was run
again on this tree (SIGNOFF PASS cll_carrier: 29 passed, runs/cll_carrier_build_1_2.rst gives the
layout).

Search filter placements
------------------------

Three versions of the filter were placed and stopped before routing:

::

    62599fd        -0.419 ns after repair, 9 endpoints
      u_search/read_tag[3]$_DFF_PN0_/Q -> u_search/u_filter_ref_q/energy_state[17]$_DFFE_PN0P_/D
    working copy   -0.249 ns after repair, 1 endpoint
      u_search/u_filter_ref_q/energy$_DFF_PN0_/Q -> u_search/u_filter_ref_q/energy_state[18]$_DFFE_PN0P_/D
    411fbb7        -1.029 ns after repair, 31 endpoints
      u_search/u_filter_ref_q/energy$_DFF_PN0_/Q -> u_search/u_filter_ref_q/energy_state[18]$_DFFE_PN0P_/D

In the first, the stream flags left the search's tag pipeline for all four filters and selected
the state in front of a subtract and an add in series. The working copy, which was not committed,
registered the flags in each filter and wrote the update as one three-operand add; 411fbb7 wrote
that add as a carry select in blocks of five bits. Both still had the flag's choice in front of the
add, synthesis mapped the carry chain as a ripple, and about 1.7 ns of 411fbb7's path were wire
repeaters between the filter's scattered cells. In 48af6ca each state has its own add straight
from its register and the first word's load sits behind the add, so the loop is one add and a
multiplexer. Its placement met setup before repair.

Stages
------

====================== ====================================================================
stage                  slow corner
====================== ====================================================================
synthesis              44,009 cells in the report (u_search 22,849 with its four filters)
floorplan              cells 615,876 um2, SRAM 79,720 um2, band 355.32 um, die 3,743.04 x
                       1,837.08 um (2.04:1), 6,876,262 um2 (goal 6,888,000 um2)
placement              met before and after repair (hold -0.249 ns before the tree)
tree stage             -0.304 ns before repair, met after
global route           no overflow; -1.132 ns before repair, -0.176 ns after (clk_dsp, five
                       endpoints)
detailed route         0 violations, 1,920 s on 12 threads
ECO                    round 0 func slow -0.098 ns at one endpoint, 5 slew and 1 fanout
                       misses; round 1 met every mode and corner (420 s)
final stage            boundary rounds 0 to 3, round 3 kept; 1,510 s
====================== ====================================================================

Final stage
-----------

Every round met the views in every mode and corner. The rounds moved pads on the clock branches
of the carriers' pins:

::

    round 0 flat slow clk_qtr pins across the carriers 1.976 to 2.239 ns, spread 0.263
    round 0: u_carrier1/clk_qtr arrives late against the other carriers, loses pad tree_pad29152
    round 1 flat slow clk_qtr pins across the carriers 1.975 to 2.124 ns, spread 0.149
    round 2 flat slow clk_half pins across the carriers 1.995 to 2.164 ns, spread 0.170
    round 2: u_carrier1/clk_half arrives late against the other carriers, loses pad tree_pad29003
    round 3 flat slow clk_half pins across the carriers 1.995 to 2.120 ns, spread 0.125
    kept round 3 (0 0 0 -0.0)

====================================== ===============================================
figure                                 round 3, flat
====================================== ===============================================
func setup / hold, slow                +0.144 / +0.244 ns
func setup / hold, fast                +1.009 / +0.051 ns
carrier pin windows, slow              0.012 to 0.109 ns (limit 0.15)
pins across the carriers, slow         clk_dsp 0.050, clk_half 0.125, clk_qtr 0.149 ns
====================================== ===============================================

Sign-off and own checks
-----------------------

``signoff run signoff/cll_top.toml --record -j 10`` on this build, after the carrier's
``signoff run signoff/cll_carrier.toml --record -j 4`` on the same tree (SIGNOFF PASS cll_carrier:
29 passed):

::

    SIGNOFF PASS cll_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    note: survivor 7 (all): rtl/cll_search_filter.sv:65: bit 8 of a constant inverted in
      '(rounded < -18'sd32768) ? 16'sh8000 : rounded[15:0]', in the logic of u_search.u_filter_fb_i.output_word
    note: survivor 105 (control): rtl/cll_search_filter.sv:73: u_search.u_filter_ref_i.window stuck at 1
      in 'window && !energy', in the logic of u_search.u_filter_ref_i.window_state

====================================== ===============================================
figure                                 this build
====================================== ===============================================
func setup, slow / typ / fast          +0.080 / +0.841 / +1.104 ns
func hold, slow / typ / fast           +0.244 / +0.126 / +0.051 ns
shift setup slow, hold fast            +4.016 / +0.051 ns
cells (size check), synthesis          40,486 (bar 42,000), 44,009
power, IR                              229.3 mW, 0.164%
coverage, mutants                      lines 100%, branches 99.59%; 28 of 30, 19 of 20
flat timing, func slow / fast          +0.144 / +0.244 ns, +1.009 / +0.051 ns
insertion, slow                        clk_dsp 4.116, clk_half 4.137, clk_qtr 3.886 ns
skew within each clock, slow           clk_dsp 0.411, clk_half 0.475, clk_qtr 0.415 ns
crossing skew, slow / fast             at most 0.495 / 0.214 ns
scan chains                            4,891 / 4,891 / 4,891 / 4,862 flops, PASS
utilization, top band                  53.2% at the floorplan, 66.3% final
IR between the straps                  0.0034%, 0.266% in all
====================================== ===============================================

The search filter's branch that saturates to -32768 is the one new branch that the bench leaves
untaken, and survivor 7 is its constant: the system bench never drives the filter to its rails.
``make search-vectors`` does (its saturated case), but sign-off's mutation run uses the system
bench. Survivor 105 lets the window state move outside its stream; the stream's next first word
reloads it, so no output changes.
