# Odihamo-CLL

Odihamo-CLL is the four-carrier Cartesian-loop transmit linearizer of a DMR/TETRA radio front-end ASIC, one per transmit path. Each carrier partition (cll_carrier, placed four times) interpolates its reference from 2.7 to 43.2 MS/s, down-converts the 12-bit ADC feedback with its own NCO, closes a proportional-integral loop at 43.2 MS/s and up-converts to real IF at 172.8 MS/s. The top (cll_top) holds the modem FIFOs, the control port, the register bank, the channel table, the phase search with its CORDIC, and the four-carrier summer into the 14-bit DAC. The block is built in IHP SG13G2 from SystemVerilog for 172.8 MHz at the slow corner (1.08 V, 125 C).

![Routed top of the clean-checkout build of 45980a2 with the final stage of 5c9c77c: the band of top logic above the four carriers](runs/cll_top_final.png)

The picture is the final database's, made by `flow/run_stage.sh cll_top image 6_final build/cll_top/6_final.png`.

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst), the bit-exact datapath in [doc/datapath.rst](doc/datapath.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. This commit's flow has built the carrier through its sign-off, and the top to its final database and GDS; its sign-off gives SIGNOFF FAIL on slack alone (-0.039 ns at two endpoints on the carrier views; open otherwise only on levels and goals), flat timing meets every mode and corner, and the crossing skew misses on one pair by 15 ps (runs/cll_top_signoff_5.rst). Rows that name the clean-checkout build give this flow's figures; the others come from the earlier build (the RTL of 728a60c, the top's layout of 728a60c with the ECO of a926c52), whose RTL is the same.

- This commit's build: the machine that held every build was replaced and the builds were lost. A clean checkout of 45980a2 (whose carrier flow and top stages up to the ECO are those of this commit; the top's final stage ran on 5c9c77c, and 069dc67 changed only its stop rule since) rebuilt the carrier with every stage's figures equal to the earlier build's, and `make signoff-carrier SIGNOFF_FLAGS=--record` gave **SIGNOFF OPEN cll_carrier: 27 passed; open: goals** with the same 24 recorded figures (runs/signoff.csv unchanged). Before the top was built again, four causes that the earlier top had shown were fixed (runs/cll_top_place_9.rst): the carrier's Liberty views are written with sign-off's extraction factor, a 0.45 ns input edge that the views' pins carry as max_transition, and check values corrected for the derates that write_timing_model sets aside (up to 0.332 ns at the slow corner); the top's placement, tree and route stages estimate signal wires with 1.4 times the platform's capacitance and hold edges to 1.0 ns; and the tree stage removes the gate net's slew buffers, which had sent the clock 870 um out and back (5.23 ns of insertion in a trial). The top's first extraction then read -0.192 ns where the route stage's estimate read -0.202 ns, against -3.025 and -0.026 ns in the earlier build. The ECO kept its round 2: func slow setup -0.062 ns at one endpoint (u_carrier3/cancel_in[14]), hold met in both modes at both corners, and the only electrical misses on the test_mode net, which the ECO cannot reach (below). The final stage's boundary repair, judged on flat timing of both levels, found flat timing met in func mode at both corners (slow setup +0.071 ns, hold +0.184 ns; fast hold +0.051 ns), buffered test_mode, brought every carrier's clock pins within 0.093 ns at the slow corner, and ended with the views at -0.039 ns at two endpoints (func slow, TNS -0.064 ns; every other mode, corner and electrical check met), where the views now read the boundary worse than flat timing (runs/cll_top_boundary_1.rst). The stage now goes on while the views miss setup (069dc67); that change has not run, and `make top-final` at this commit runs the final stage again.
- RTL: every bench run passes on both levels, test=adjacent and test=fullscale included, on the RTL and on both levels' final netlists; top coverage 99.50% of lines and 99.35% of branches, top mutants 29 of 30 and 18 of 20 caught. The exports sum and the DAC summer were restructured for the top's layout, each proven equal to the earlier unit on every cycle (Design review, Late changes).
- cll_carrier: `make signoff` in a clean checkout gives SIGNOFF OPEN only on goals, the outline goal that the locked limits took from the design before the cancellation (28 checks pass). Slack, electrical, clocks, DRC, LVS, antenna, routing, IR, bench, gate-level runs, coverage and mutants pass. The release checkout's carrier ECO, rerun at e72f24d and a926c52 after eco.tcl changed, wrote a database equal byte for byte to the earlier one, and its sign-off at a926c52 again gave OPEN on goals alone.
- cll_top: routed with the cancellation (728a60c) and repaired by the ECO on sign-off's parasitics in four rounds (runs/cll_top_eco_2.rst): the first extraction read -3.025 ns where the route stage's estimate read -0.026 ns, because the placement estimate reads the band's long nets light by up to 1.6 times; the ECO now buffers slow stages before sizing and estimates the nets that it edits with 1.5 times the platform's capacitance, and its round 3 met setup, hold, slew, capacitance and fanout in both modes at both corners. `signoff run signoff/cll_top.toml` on that layout gave SIGNOFF FAIL in its first run: slack, electrical and gatesim failed only on pending rows that nothing failed under any more (removed since), levels on the working build's carrier report, which predated two top RTL files, and record on runs/signoff.csv, which held the figures of f39f8cb; goals stay open on the outline. Every other check passed, DRC on every deck included. A second run, after the carrier's sign-off was run again in the same build (SIGNOFF OPEN, 29 passed, open only on goals) and with `--record` (its 24 figures are in runs/signoff.csv), gave **SIGNOFF OPEN cll_top: 28 passed; open: levels (the carrier is OPEN on its outline goal) and goals** (runs/cll_top_signoff_4.rst).
- Build note: the ECO stage of a926c52 finished its rounds and wrote its database, then failed on a not-found warning from its useful-skew lookup of the output port scan_out[3]; e30cd7a makes that lookup quiet. In both versions the lookup returned nothing and the loop went on to the next miss, so the database is the same by reading of the code (not by a rerun). The final stage was then run by hand on that database (`flow/run_stage.sh cll_top final`); `make top-final` at e30cd7a runs the ECO again.
- Own checks on that layout: scan shift passes through every chain; utilization is within its targets; insertion (4.151 ns slow) and skew within each clock and at every crossing (0.521 ns worst) are within their limits; u_carrier1's clock pins are 0.174 ns apart at the slow corner against 0.15; flat timing misses in func mode at the slow corner at the carrier boundary (-0.185 ns recovery, -0.219 ns setup), where the views read these paths met; func fast and both shift corners meet (runs/cll_top_signoff_4.rst); the IR drop between the top's straps passes.

RTL freeze: the RTL of commit d2f4f72 (2026-12-24) is frozen. Late changes since, each with its reason (Design review, Late changes): the search keeps the stored lag when its peak is not distinct (test=envelope_lag), the search's products and score unit are pipelined (the clk_half setup miss of sign-off 1), the DSP reset synchronizer is one two-stage reset synchronizer (crossing entry of scheme other), the neighbour cancellation (test=adjacent), the cancellation's timing for the layout (the carrier's first placement with it read -6.1 ns; two-cycle paths with written reasons and bench probes, bit-exact with the earlier RTL, runs/cll_carrier_cancel_2.rst), the exports sum split across its register (-1.65 ns at the top's tree stage) and the DAC summer's samples registered at the east end (-0.454 ns at the tree stage; runs/cll_top_cts_5.rst).

| target | limit | measured | run |
|---|---|---|---|
| loop latency, ADC capture to DAC launch, impulse-response peak, worst phase | at most 40 clk_dsp cycles | 33, and 33 on each clk_half phase | bench run test=workload (the top's sign-off on this layout and the carrier's clean-checkout sign-off; RTL of 728a60c) |
| search time per lag, (retrain_cycles - 128) x SEARCH_LAGS / 64 | at most 512 clk_half cycles | 511.6 (retrain_cycles 32,871, SEARCH_LAGS 1) | bench run test=workload |
| four carriers one channel apart, closed | feedback within 3%, DAC within 5%, 1% drift, no limit | 299.9, 249.9, 349.9, 199.9 of 300, 250, 350, 200; DAC within 0.1%; drift 0.0; no limit (0f62fb1; the RTL since is bit-exact with it) | bench run test=adjacent |
| training beside three closed carriers one channel apart | 546 LSB | 1 LSB, lag 16, K 128/1024 (0f62fb1) | bench run test=adjacent |
| modem throughput per carrier | 2.7 MS/s | 2.700 MS/s on each carrier | bench run test=workload |
| carrier cells (synthesis) | planned 17,000, bar 1.5 times the limits' 34,000 | 37,872 logic cells by sign-off's size check, 39,935 in the synthesis report (u_cancel 12,603 in the synthesis report) | carrier sign-off, size |
| top cells (synthesis) | planned 14,000, bar 1.5 times the limits' 28,000 | 39,465 by sign-off's count (39,470 in the synthesis report; the cancellation's top units included); sign-off's size check passes | top synthesis stage and the top's sign-off (728a60c) |
| carrier outline | about 1.6:1, goal 956,000 um2 | not met: 909.60 x 1,451.52 um (1.60:1), 1,320,303 um2, by the 54% rule on the carrier with the cancellation (signoff/pending) | carrier sign-off, placement, goals |
| top outline | about 2:1, goal 5,019,000 um2 | not met: by the 52% rule, cells 568,080 um2 and SRAM 79,720 um2 give a band of 336.42 um, die 3,708.48 x 1,803.06 um (2.06:1), 6,686,612 um2 (signoff/pending) | top floorplan stage (728a60c) |
| carrier setup / hold slack, func, slow and fast | 0 or more | setup +0.071 ns slow, +0.810 typ, +1.096 fast; hold +0.258 slow, +0.130 typ, +0.050 fast; shift setup +1.773 slow, hold +0.051 fast (de528ba; the clean-checkout builds of 728a60c and 45980a2 give the same netlist and +0.071 / +0.050 ns) | carrier sign-off, slack (`make signoff-carrier` in the clean checkout of 45980a2) |
| carrier slew, capacitance, fanout | Liberty limits | met at every corner (the ECO sized a buffer and a flop and split one net of fanout 12) | carrier sign-off, electrical |
| carrier DRC, LVS, antenna, routing | clean | clean: DRC 0 on every deck, LVS, antenna and routing pass | carrier sign-off |
| carrier static IR drop | 1.5% | 0.073% (0.871 mV); power 44.7 mW at the bench workload | carrier sign-off, ir |
| carrier coverage and mutants | 90%; 85% of 30, 70% of 20 | lines 99.66%, branches 99.59%; mutants 28 of 30 and 17 of 20 (survivors listed below) | carrier sign-off in the clean checkout of 728a60c |
| top coverage, lines and branches | 90% | 99.50% / 99.35% | `signoff run signoff/cll_top.toml --only lock,design,bench,coverage,mutants` (728a60c) |
| top mutants caught, all modules and control logic | 85% of 30, 70% of 20 | 29 of 30 and 18 of 20 (survivors 24, 99 and 109, listed below) | the same run |
| top setup / hold, placement to detailed route, flow estimates | 0 or more | placement: setup met, hold -0.491 ns before the tree; tree stage after repair: setup +0.042 ns, hold +0.145 ns slow and +0.054 ns fast; global route after repair: met; detailed route: setup -0.026 ns at 1 endpoint, hold +0.145 ns, 0 DRC, 0 antenna violations | runs/cll_top_cts_5.rst, runs/runs.csv (728a60c) |
| top insertion and crossing skew, tree stage, estimated wires | 4.6 ns; 0.6 ns | insertion 4.133 ns (clk_dsp), 3.817 ns (clk_half), 3.951 ns (clk_qtr) slow; crossing skew -0.504 ns worst (u_carrier_reset1/stage into u_carrier1's clk_half) | tree stage checks (728a60c) |
| top setup / hold slack, every mode and corner, sign-off | 0 or more | func setup +0.040 ns slow, +0.778 typ, +1.064 fast; func hold +0.205 slow, +0.109 typ, +0.060 fast; shift setup +3.664 slow, shift hold +0.060 fast; TNS 0 | `signoff run signoff/cll_top.toml` on the layout of 728a60c with the ECO of a926c52, slack |
| top slew, capacitance, fanout | Liberty limits | met at every corner | the same run, electrical |
| top ECO on sign-off's parasitics | converged | -3.025 ns before repair, met in both modes at both corners after three rounds (49 stage buffers, 143 electrical edits, 1 hold cell) | runs/cll_top_eco_2.rst (a926c52) |
| top stages of this commit's flow, slow corner | 0 or more | placement -0.106 ns (TNS -0.230); tree stage after repair -0.174 ns, hold met; global route after repair -0.923 ns; detailed route 0 DRC, 0 antenna violations, -0.202 ns on the route stage's estimate; ECO round 0 on sign-off's extraction -0.192 ns, rounds 1 to 3 -0.136, -0.062, -0.072 ns with hold met; the ECO kept round 2 (-0.062 ns at u_carrier3/cancel_in[14], hold met in both modes at both corners, open only on the test_mode edge, below) | runs/cll_top_place_9.rst (clean checkout of 45980a2) |
| top insertion and pin windows, tree stage of this commit's flow | 4.6 ns; 0.15 ns | insertion 4.286 ns (clk_dsp), 4.032 ns (clk_half), 4.050 ns (clk_qtr) slow; each carrier's pins within 0.095 ns slow, 0.051 ns fast; every tree check passes in both modes at three corners | the same |
| top sign-off, clean-checkout build | SIGNOFF PASS | not met: slack fails on func slow setup, -0.039 ns at 2 of 9,490 endpoints (u_carrier2/cancel_out[2] into u_cancel_sum/low_bits[7] and [8]; TNS -0.064 ns), on the carrier views, where flat timing meets the same paths; every other check passes, DRC and LVS included: **SIGNOFF FAIL cll_top: 26 passed; failed: slack; open: levels, goals**; func setup +2.026 typ, +2.572 fast, hold +0.184 slow, +0.105 typ, +0.051 fast; shift setup +4.465 slow, hold +0.051 fast; power 230.3 mW | `make signoff-top` in the clean checkout (runs/cll_top_signoff_5.rst) |
| top gate-level bench runs on the final netlist | pass | every run passes, test=adjacent included | the same run, gatesim |
| top DRC, LVS, antenna, routing, IR | clean, 1.5% | clean: DRC on every deck (sign-off does not check density here), LVS, antenna and routing pass; static IR drop 0.174% | the same run |
| flat timing across the levels, every mode and corner, clean-checkout build | 0 or more | met: func slow setup +0.071 ns, hold +0.184 ns; func fast setup +1.061 ns, hold +0.051 ns; shift slow setup +1.773 ns, hold +0.184 ns; shift fast hold +0.051 ns; no boundary path within 0.1 ns | `make flat-timing` on the sign-off runs of the clean-checkout build (runs/cll_top_signoff_5.rst) |
| insertion, skew within each clock and crossing skew, flat, clean-checkout build | 4.6 ns; 0.6 ns; 0.6 ns | insertion 4.302 ns (clk_dsp), 3.949 (clk_half), 4.041 (clk_qtr) slow, 1.914 / 1.711 / 1.783 ns fast; skew within each clock 0.505 ns worst slow, 0.280 ns fast; crossing skew met on five of six pairs at the slow corner and not met on clk_dsp to clk_half: -0.615 ns from u_carrier_reset1/stage into u_carrier1's clk_half registers (fast: -0.278 ns worst) | `make clock-skew` on the same runs |
| flat timing across the levels, every mode and corner, earlier build | 0 or more | not met in func slow: recovery -0.185 ns at 278 endpoints (u_carrier_reset1/stage into u_carrier1's clk_half registers) and clk_dsp setup -0.219 ns at 21 endpoints (u_cancel_sum/low_carry into u_carrier0's cancel_in and u_cancel/first_operand); func fast met (hold +0.060 ns), shift slow and fast met | `make flat-timing` on both sign-off runs (func slow rerun with the carrier's two-cycle paths applied, e30cd7a's script) |
| insertion delay, pin to any flop or SRAM, flat, earlier build | 4.6 ns | slow 4.151 ns (clk_dsp), 3.797 ns (clk_half), 3.884 ns (clk_qtr); fast 1.838, 1.687, 1.717 ns | `make clock-skew` on both sign-off runs |
| skew within each clock, flat, earlier build | 0.6 ns | 0.414 ns worst slow (clk_dsp), 0.240 ns fast | the same |
| skew at the clk_dsp/clk_half/clk_qtr crossing flops, flat, earlier build | 0.6 ns | met: -0.510 ns (clk_dsp to clk_half, u_carrier_reset1/stage into u_carrier1) and +0.521 ns (clk_half to clk_dsp) worst slow; -0.202 / +0.187 ns fast | the same |
| each carrier's three clock pins, flat, clean-checkout build | within 0.15 ns | met: 0.043 to 0.093 ns slow (`make clock-skew`), 0.023 to 0.074 ns fast (the boundary stage's last flat session) | `make clock-skew`; runs/cll_top_boundary_1.rst |
| each carrier's three clock pins, flat, earlier build | within 0.15 ns | not met at the slow corner on u_carrier1: 0.174 ns (clk_half 1.982, clk_dsp 2.094, clk_qtr 2.155 ns); the others 0.028 to 0.080 ns slow, every carrier within 0.089 ns fast | the same |
| scan chains flushed through the routed netlists | every chain | PASS: top 4,719 / 4,719 / 4,719 / 4,694 shift cycles to the marker, carrier 900 / 900 / 900 / 895 (earlier build); PASS on the clean-checkout build (top chains of 1,119 / 1,119 / 1,119 / 1,114 flops) | `make scan-sim` |
| utilization as the specification defines it | carrier 54%, top band 52% | met: carrier 54.3% at the floorplan, 60.1% final; top band 52.8% at the floorplan, 64.3% final (earlier build), 67.5% final on the clean-checkout build | `make utilization` |
| IR drop between the top's straps | 1.5% | PASS: 0.002% along the carriers' TopMetal1 pins (worst u_carrier1 VSS), 0.248% in all with the carrier's 0.073% and the top's 0.174%, against 3.0% (earlier build); clean-checkout build 0.344% in all (top 0.269%) | `make ir-straps` |

## Closed and open

Closed:

- Specification, bit-exact model (`make model`), design review with the neighbour-cancellation review (N1 to N14) and the late changes, full RTL of both levels with the neighbour cancellation (residual split, gain estimate, CANCEL and PHASE[31:16]).
- Testbench: 12 runs on both levels, all passing on the RTL and on both levels' final netlists; test=adjacent with four carriers one channel apart and a training beside three closed ones; the cancellation matches the model word for word in test=workload, and the decimator saturates high and low on every rail of every carrier in test=fullscale. test=fullscale also closes a loop from open loop and from hold without a step, test=resets checks that a DSP reset clears the feedback NCO word, and test=regs that test_mode clocks the modem port from clk_dsp alone. The timing probes (`make probes`) check that the cancellation's two-cycle paths hold their operands and load only on their edges; each probe was seen to fail on a mutated copy.
- The cancellation's timing in the carrier (runs/cll_carrier_cancel_2.rst), and the exports sum and DAC summer restructured for the top (runs/cll_top_cts_5.rst), each without changing a word or a cycle at the ports.
- Carrier: laid out and signed off to OPEN on its outline goal alone, rebuilt from a clean checkout with the same netlist.
- Top clock tree: insertion within 4.6 ns at both corners and skew within each clock and at every crossing within 0.6 ns on the flat routed design (`make clock-skew`); the tree stage's checks pass in both modes at three corners (runs/cll_top_cts_5.rst).
- Top ECO on sign-off's parasitics (runs/cll_top_eco_2.rst): slow stages buffered before sizing, edited nets estimated with the measured 1.5 times the platform's capacitance, rounds until every check is met, best round kept. The top's sign-off then meets slack, electrical, clocks, constraints, exceptions, gate-level runs, LVS, antenna, routing, IR and power (checks listed in the table).
- Scan shift through every chain of both routed netlists (`make scan-sim`), and the four-state simulation on the RTL (`make four-state`, also in CI).
- Flat timing now applies the carrier's two-cycle paths inside each carrier instance (scripts/open_flat.tcl); it fails when the carrier SDC has no such block or a register set matches nothing (runs/own_checks_bad_input.rst).
- Hand-off views (`make views`) and the integration notes; the carrier pin table is that of the current pin script.

Open (signoff/pending gives each with its figure):

- Flat timing in func mode at the slow corner misses at the carrier boundary, where the top's sign-off, which times the carriers by their Liberty views, reads the same paths as met: the carrier reset's recovery from u_carrier_reset1/stage into u_carrier1's clk_half registers reads -0.185 ns flat against +0.189 ns at the rst_n pin of the view (278 endpoints; the stage flop, an sg13g2_sdfrbpq_1, drives 0.248 pF with a 1.56 ns edge), and the exports sum into u_carrier0's cancel_in reads -0.219 ns flat (21 endpoints) against +0.040 ns on the view. The views were 0.26 to 0.47 ns optimistic at these pins, and the ECO judged on them. This commit's flow works at those causes (views under sign-off's conditions with the pins' edge limit, the calibrated estimate, and a boundary stage judged on flat timing before the final database, runs/cll_top_boundary_1.rst and runs/cll_top_place_9.rst); flat timing has not yet run on a top built by it.
- Carrier pin window at the slow corner on u_carrier1: 0.174 ns against 0.15 (clk_half arrives 0.11 ns before clk_dsp and 0.17 ns before clk_qtr); the tree stage's estimate was 0.101 ns.
- Carrier outline over its locked goal: 909.60 x 1,451.52 um = 1,320,303 um² against 956,000 (the cancellation, 12,603 cells in synthesis, by the 54% rule).
- Top outline over its locked goal: 3,708.48 x 1,803.06 um = 6,686,612 um² (2.06:1) against 5,019,000; both goals were taken from the design before the cancellation.
- The cause of the ECO's 3 ns in the earlier build (the placement estimate read the band's long nets 1.20 to 1.58 times light) is fixed in this commit's flow: with 1.4 times the platform's capacitance and a 1.0 ns edge limit before the ECO, the first extraction read -0.192 ns where the route stage's estimate read -0.202 ns (runs/cll_top_place_9.rst). Open until that top is signed off.
- test_mode: the placement's port buffering leaves an input under case analysis unbuffered, so test_mode ran from its port across the die (edges of 2.03 to 2.75 ns at the carriers' pins, against the views' 0.45 ns, and at the carrier reset cells, against 2.507 ns); the ECO's repair starts from a driver pin and left it. The boundary stage (5c9c77c) buffers such a net by stretches (trial on the ECO's round 1: 37 loads behind 8 sg13g2_buf_8 and one sg13g2_buf_16); the fix at the cause, a buffer at the port at placement, is in a script that the carrier's stages share and waits for the next carrier rebuild.
- Carrier mutant survivors, each without a better test, by reasoning only: 6 (u_transmit_nco.clear_high never reset; it is 0 at release because the carrier's clear is low in reset), 9 (u_decim2.delay_i never reset; flushed from a register held at 0 over the minimum reset), 108 (write_port never reset; a stale write puts 0 into register 0, which is 0), 95 (the export enable's load beat inverted; mode and enable change on clk_qtr edges only, so the loaded value is the same) and 106 (half_toggle inverted; the top releases every carrier at one phase, so the correction never acts; not shown by a probe).
- Top mutant survivors: 24 (u_clkgen.clearing stuck at 0; clk_half pulses are missed only while every clk_half register is in reset; caught by `make probes`), 109 (the capture's feedback-write lag test stuck at 1; the early writes are overwritten before done rises) and 99 (the underflow counter's saturation at 65,535, which needs about 24 ms of simulation, beyond the bench's budget).
- The cancellation's in-band error on modulated carriers under the PA was not measured; the bench has no PA model.
- Interface review finding C1 (Design review, Collision cases): a second SWITCH_c in the two edges around the end of a running capture can queue a carrier that is still capturing; the RTL is not changed.
- Release 1.0 has not been made. On the new machine a clean checkout began empty and ran the steps of `make signoff` as separate targets, each on the flow inputs of 45980a2 (5c9c77c for the top's final stage): the carrier to its views, `make signoff-carrier` (SIGNOFF OPEN, open only on goals) and `signoff run signoff/cll_carrier.toml --release` (SIGNOFF FAIL: 28 passed, failed only on goals, the outline goal under the release bars), then the top's stages to its final database, `make signoff-top` (SIGNOFF FAIL on slack alone) and the own checks scan-sim, utilization, flat-timing, clock-skew and ir-straps (four-state runs on the RTL in CI); `make views` and `signoff run --release` on the top have not run on that build.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the Debian packages that it uses and fails on a missing tool.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, in two lines side by side: model check, specification build, `signoff --only lock,design,bench,mutants,coverage` on the top and `lock,design,bench,coverage` on the carrier, four-state simulation and timing probes; beside them the carrier flow through placement with the floorplan and scan check, and early sign-off on both levels; each step's log in build/ci |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each level, the hand-off views, then the own checks (scan shift, four-state, utilization, flat timing, clock skew, IR between straps) |
| `make carrier-final`, `make top-final` | flow to the final database and GDS; a stage is redone when its inputs' content changes |
| `make carrier-abstract` | LEF and Liberty views of the carrier, one corner per session (from the final database; CI asks for the placed one), with antenna areas added to the LEF's pins |
| `make views` | hand-off views of both levels in build/views (GDS, netlists, SPEF per corner, carrier LEF and Liberty, SDC per mode, carrier pin order) with a manifest |
| `make model`, `make tables` | bit-exact model self-check, the residual split's adjacent-carrier cases included; regenerates the ROM tables and `tests/cases/model_*` |
| `make model-study` | the earlier cancellation schemes against the adjacent-carrier bounds (`--study`, reports only) and the neighbour cancellation study |
| `make probes`, `make four-state`, `make scan-sim`, `make utilization`, `make flat-timing`, `make clock-skew`, `make ir-straps` | the own checks, one at a time |

`build/` holds every result and is not committed. Flow stages run on 4 threads and detailed routing and the ECO on 8, pinned so that runs repeat.
