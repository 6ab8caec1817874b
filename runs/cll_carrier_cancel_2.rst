cll_carrier with the neighbour cancellation: timing for the layout
=================================================================

The first carrier layout with the cancellation (RTL of the merge 0f6ad21)
stopped in placement: the place stage's timing report read, at the slow
corner with estimated wires::

    clk_dsp           -6.109    -413.353       166     0.224
    clk_qtr           -3.235    -153.833        64     0.157
      -6.109  model_lag[5]$_DFFE_PN0P_/Q     u_cancel/model_i[15]$_DFFE_PN0P_/D
      -3.235  u_cancel/neighbours_q[1]$_DFFE_PN0P_/Q   u_cancel/feedback_q[5]$_DFF_PN0_/D

Causes, read from the paths (synthesized netlist with ideal wires, then the
placed database):

* Own model: the delay-line read (a chain of 28 two-way selections, decoded
  from L), the 16 by 11 multiplier and its rounding lay in one clk_dsp cycle
  after the clk_qtr edge that moves the line: 8.2 ns with ideal wires.
* Corrected feedback: N was registered one clk_dsp cycle before the clk_qtr
  edge, and the subtraction, the share's rounding add, the addition of v and
  the saturation followed it in that cycle: 6.1 ns with ideal wires. The
  path from the decimator's registers carried the decimator's sum and the
  same adds (10.7 ns of 11.6).
* Rotation result: the shared adder (one 3:2 level, a 34-bit add, the
  saturation) fed cancel_out and N in one cycle after the product register:
  -0.40 ns with ideal wires, -1.44 ns placed.
* repair_timing at placement strung runs of up to 25 sg13g2_buf_1 (rebuffer
  cells) on these paths, 1.9 to 2.5 ns each.

Changes, each bit-exact with the earlier RTL (the words at every output of
cll_cancel and cll_decim2 equal, see below):

* Two K multipliers, loaded at the end of beat 1, two clk_dsp cycles after
  their clk_qtr operands; nothing reads v before beat 2. Delay-line read as
  an AND-OR of the words.
* The product tree's three words go into four word registers on their
  beats (export I and Q, back rotation I and Q), each with its own adder
  (carry select on bits [33:15]). cancel_out takes x two cycles after its
  words, which moves cancel_out and the carrier's sum registers one beat
  later (the top's sum runs on every edge and is unchanged); the corrected
  feedback takes N two (Q) or three (I) cycles after its words.
* The corrected feedback and the low-pass add the decimator's sample last,
  to a sum of the register terms (v, F, the shifted complement of N and
  the constants), using the exact splits of the rounded shares given in
  the datapath chapter.
* The operand selection is decoded into registers from the carrier's next
  phase. The decimator's sum is one expression without a shared partial
  sum.
* After every unrouted timing repair (place and tree stages), runs of three
  or more rebuffer cells that drive only one another are removed.

Constraints: flow/cll_carrier.func.sdc times the own model from clk_qtr, and
cancel_out and the corrected feedback and low-pass from their word
registers, as multicycle paths of two clk_dsp cycles, each with its reason.

Checks
------

Random co-simulation of the old and new unit (Verilator, scratch bench not
kept in the repository): 400,000 clk_dsp cycles with random ADC, NCO,
neighbour and register words, L, K, modes and shares changing at clk_qtr
edges, and a model of the top's sum register; cancel_out (one cycle later)
and both corrected feedback words compared on every cycle: 0 differences.
The same bench reported 6,920 to 306,804 differences on four mutated copies
(a carry of the share rounding, the carry select, the carrier's sum capture
beat and the export enable). A mutation of the rotation's saturation
threshold by one LSB was not seen: the random words never reach it exactly.
The decimator's old and new sums: 400,000 clk_half cycles including
full-scale words, 0 differences.

Bench: `signoff run signoff/cll_carrier.toml --only lock,design,bench` and
the same for the top pass (17 of 17 items each, loop latency 33 on both
phases, retraining 32,871 clk_half cycles). The top's coverage and mutants
on the same RTL (`--only lock,design,bench,coverage,mutants`): lines 99.50%,
branches 98.80%, 26 of 30 and 18 of 20 mutants caught.

Probes (`make probes`, test=table_reset, resets and adjacent): 0 timing
failures; in test=adjacent the model window probe judged 565,204 captures,
the back rotation probe 565,292 clk_qtr edges and the export probe
1,130,460 captures. On a mutated copy (the model registers also loading at
the end of beat 0, the export Q words also at the end of beat 0, the back
rotation Q words also at the end of beat 2), the probes failed: test=resets
with 3,708 timing failures (export and back rotation windows), test=adjacent
with 402,576, including "model_i or model_q loaded at the end of beat 0" in
every carrier.

Layout
------

Two builds. The first (commit 148dbe4, RTL with the changes above but the
operand selection in the product tree's cycle) had cells of 539,320 um²
after scan insertion and a die of 909.12 x 1,451.52 um. Its flow's final
report read -0.094 ns (rst_n recovery) and -0.084 ns (product tree), but
sign-off read more:

    fail recovery/func/slow_1p08V_125C: -0.16428 ns ... rst_n to u_cancel/minus_sine_hold[16]
    fail setup/func/slow_1p08V_125C: -0.24266 ns ... u_cancel/swap$_DFF_PN1_/Q to u_cancel/back_q[92]
    fail slew/func/slow_1p08V_125C: 5 pins over; worst u_loop_filter/_07955_/C 2.788 ns (at most 2.507)

The carrier's ECO then only added hold cells, judged on its own
extraction. The path started at the operand selection register (swap) and
spent 1.6 ns in its fanout and the operand multiplexers before the Booth
rows. Two changes followed: the operands are registered from what the model
and sum registers take at each edge (bit-exact in the co-simulation, the
bench and the probes), and the carrier's ECO runs the rounds of the top's
(sign-off's extraction and corners, one mode and corner a session; slew,
capacitance and fanout on the slow extraction; sizing; hold in both modes
at both corners). Sizing alone on the first build's database, in that
ECO's round 0, went from -0.243 only to -0.227 ns.

The second build (commit de528ba): cells 540,102 um² after scan insertion,
SRAMs 159,440 um², core 900.00 x 1,436.40 um, die 909.60 x 1,451.52 um
(1,320,303 um²). 239 pins from x 9.60 to 319.68 um.

Two flow changes came out of the routing of these carriers:

* The incremental global route after the timing repair at global route
  ended in congestion twice (GRT-0116, after a first route without
  overflow at 30.7% use), and with the congestion allowed the detailed
  router refused the guides (DRT-0352). The carrier is now routed globally
  anew after each repair; Metal2 and Metal3 keep a little more of their
  tracks (adjustments 0.55 and 0.45).
* Chains of rebuffer cells are taken out after each unrouted repair (67 to
  144 cells a stage in these runs).

Second build, slow corner (setup WNS and TNS in ns, hold WNS; runs/runs.csv):

============================================================ ======== ======== ========
stage                                                        WNS      TNS      hold
============================================================ ======== ======== ========
placed and repaired                                          -0.107    -0.195   -0.556
clock tree with repair (placement estimate)                   0.000     0.000    0.000
global route before repair                                   -2.076  -113.963    0.000
global route after repair and a new global route             -0.379   -10.877   -0.103 (fast)
ECO round 0, sign-off's extraction and corners                -0.140    -0.463   -0.178 (fast)
ECO round 1                                                   0.000     0.000   -0.151 (fast)
ECO round 2                                                   0.000     0.000    0.000
============================================================ ======== ======== ========

ECO edits: round 0, 3 electrical (a buffer and a flop sized up, one net of
fanout 12 split), 93 hold cells, 281 nets routed again; round 1, 19 hold
cells, 50 nets routed again; round 2 met every mode and corner. Detailed
routing ended with 0 violations each time. The layout picture is
runs/cll_carrier_final.png.
