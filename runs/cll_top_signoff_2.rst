cll_top sign-off 2: the top rebuilt with the late changes
=========================================================

Build of commit b809006: the late RTL changes (lag kept on a narrowband
reference, pipelined search, two-stage DSP reset synchronizer), the SDC bounds
on the asynchronous scan links, a VDD and VSS pair in every channel in the grid
stage, clock tree 3 (runs/cll_top_cts_3.rst) and the ECO in rounds on
sign-off's extraction (runs/cll_top_eco_1.rst). The top was rebuilt from
synthesis, and the carrier's eco and final stages ran again on their changed
scripts and gave the same DEF and the same LEF and Liberty views, byte for
byte, so the top's tree and route stages kept their stamps. Flow stages on 4
threads, detailed routing and the ECO on 8. Other jobs shared the machine:
route took 2,717 s and the ECO 2,263 s.

Stages
------

================================================ ========= ========= ========
stage (slow corner)                                WNS (ns)  TNS (ns)  hold (ns)
================================================ ========= ========= ========
placed, ideal clocks                                -0.010    -0.010    -0.414
tree and repair, estimated wires                     0.000     0.000     0.000
routed, flow's extraction                           -0.083    -0.083     0.000
ECO round 0, sign-off's extraction, before edits    -0.730    -2.668     0.000
ECO round 2 and final stage                         -0.542    -0.926     0.000
sign-off                                            -0.542    -0.926     0.000
================================================ ========= ========= ========

The clk_half miss of sign-off 1 (-0.561 ns in u_search) is gone: clk_half
reads +0.200 ns after routing. Global routing had no overflow, and detailed
routing and its antenna repair ended clean. The tree stage's own check passed
at every corner in both modes (carrier pin windows 0.045 to 0.058 ns slow,
insertion 3.864 ns, shift port skew 0.136 ns slow).

The ECO put 202 buffers beside carrier outputs with far loads and repaired
slew and capacitance in three rounds, and the useful-skew step added no clock
stage (hold at u_dac_sum/pair_low[15] and [16] leaves 0.07 ns). The flow's
per-corner sessions and sign-off agree on the worst path to the picosecond::

    func_slow setup_wns -0.542 setup_tns -0.926 setup_failing 2 hold_wns 0.000 ... capacitance 7
    fail setup/func/slow_1p08V_125C: -0.54215 ns (at least 0), u_carrier1/tx_data[1] to u_dac_sum/pair_low[15]$_DFF_PN0_/D; 2 of 8710 endpoints miss

Remaining setup miss
--------------------

Both failing endpoints are carrier-pair sums. The path from u_carrier1's
clk_dsp pin reaches tx_data[1] after 2.331 ns, runs 17 adder stages of about
0.15 ns, and then one carry node drives the rest of the band::

     1    0.247    1.200    0.941    7.985 v u_dac_sum/_453_/Y (sg13g2_nand2_2)
     2    0.212    0.134    0.535    8.520 v u_dac_sum/place11227/X (sg13g2_buf_16)

The adder sits near the carriers' pins and its last bits and registers sit
about 1.5 mm away, towards the DAC pins at the east edge. Sizing cannot recover
the wire, and useful skew is refused by hold. The fix is in the placement of
the summer (its pair registers held between the carrier pairs) or a register
on each carrier's tx_data at the top, which adds one clk_dsp cycle to the loop
latency (33 of 40 now); neither was run.

Sign-off
--------

``signoff run signoff/cll_top.toml --record`` on this build ended SIGNOFF FAIL.
Passed: lock, design, size, placement, antenna (now with the carrier's pin
antenna areas in its LEF), structure, equiv, grid, macros, parasitics,
corners, routing, constrained, clocks (slew, fanout and shift port skew that
failed in sign-off 1 now pass), sdc, exceptions, power, ir, rtl. Open on the
pending list: bench, coverage, mutants and gatesim (test=adjacent). Failed:

* slack: the setup miss above. Hold passes in both modes at both corners, and
  the shift mode's output hold passes.
* electrical: 7 pins over 300 fF at the slow corner (worst place14018/X at
  316.8 fF), placement repair buffers whose routed nets grew past the last
  round's margin. Slew and fanout pass.
* crossings: three reset synchronizers' first stages feed more than their
  second stage. The tree stage's lockup latches take their D from
  u_rstgen.u_stop_sync.meta and u_rstgen.u_cfg_sync.stage[0], where the scan
  link leaves a first stage for the modem or control tree, and a latch's D is a
  functional load where an SCD pin held by scan_en is not. Chain 0 ends on
  u_rstgen.u_dsp_sync.stage[0], because the stitch's pattern for first stages
  does not match the escaped index of the new synchronizer's register name.
  Both are fixed in the scan and tree scripts at the next rebuild from the
  place stage.
* lvs: ERROR on the carrier inside the top ("nothing shows that this macro is
  clean"), because the carrier's own sign-off ran at the same time and had
  emptied its report folder. A run of lvs alone afterwards is recorded below.

Not run here: the stricter antenna deck for the wires across the carriers'
edges.

``signoff run signoff/cll_top.toml --only lvs --out build/so_lvs``, after the
carrier's sign-off had finished, passed lvs (the carrier's own run shows its
GDS clean), and ``--only levels`` gives levels OPEN, since the carrier is OPEN
on its listed bench miss.

Own checks on this build: ``make scan-sim`` PASS (top chains 3,034, 3,034,
3,034 and 3,021 flops with the carriers'), ``make four-state`` PASS, ``make
utilization`` PASS (top band 52.9% at floorplan, 61.9% routed), ``make
ir-straps`` PASS (0.442% in all), ``make flat-timing`` FAIL in func slow only
(-0.383 ns, the two pair sums), ``make clock-skew`` FAIL on u_carrier0's pin
window at the slow corner only (0.170 ns; insertion 3.931 ns, skew within
each clock at most 0.396 ns and crossing skew at most 0.556 ns slow, all met).
