# Odihamo-CLL

Odihamo-CLL is the four-carrier Cartesian-loop transmit linearizer of a DMR/TETRA radio front-end ASIC, one per transmit path. Each carrier partition (cll_carrier, placed four times) interpolates its reference from 2.7 to 43.2 MS/s, down-converts the 12-bit ADC feedback with its own NCO, closes a proportional-integral loop at 43.2 MS/s and up-converts to real IF at 172.8 MS/s. The top (cll_top) holds the modem FIFOs, the control port, the register bank, the channel table, the phase search with its CORDIC, and the four-carrier summer into the 14-bit DAC. The block is built in IHP SG13G2 from SystemVerilog for 172.8 MHz at the slow corner (1.08 V, 125 C).

![Routed top of the build of f39f8cb, before the cancellation: the band of top logic above the four carriers](runs/cll_top_final.png)

The top placed at 728a60c, with the wider carriers, is in runs/cll_top_place_8.png (the placement stage's picture, made by `flow/run_stage.sh cll_top image 3_place`).

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst), the bit-exact datapath in [doc/datapath.rst](doc/datapath.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. Figures come from commit 728a60c unless a row names another build.

- RTL: every bench run passes on both levels, test=adjacent and test=fullscale included; top coverage 99.50% of lines and 99.35% of branches, top mutants 29 of 30 and 18 of 20 caught (`signoff run signoff/cll_top.toml --only lock,design,bench,coverage,mutants` at 728a60c). The exports sum and the DAC summer were restructured for the top's layout, each proven equal to the earlier unit on every cycle (Design review, Late changes).
- cll_carrier: `make signoff` in a clean checkout of 728a60c rebuilt the carrier (its netlist equal to that of the earlier build of de528ba) and gave SIGNOFF OPEN only on goals, the outline goal that the locked limits took from the design before the cancellation (28 checks pass). Slack, electrical, clocks, DRC, LVS, antenna, routing, IR, bench, gate-level runs, coverage and mutants pass.
- cll_top: placed and through the tree stage with the cancellation at 728a60c (runs/cll_top_cts_5.rst). Placement and the tree stage meet setup and hold on estimated wires, insertion is 4.133 ns at the slow corner against 4.6 ns, and every tree check passes in both modes at three corners. Global routing has no overflow and meets setup and hold on the flow's estimate. Detailed routing finished with 0 DRC violations and 0 antenna violations after two rounds of antenna repair on the routed design (73 and 9 diodes), and reads setup -0.026 ns at one endpoint of the exports sum (u_carrier0 cancel_out into u_cancel_sum/high_zero[8]) and hold met on the flow's post-route estimate (route stage, 8,165 s on 8 threads). The ECO, the final stage, the top's sign-off and the layout-based own checks had not run on it when this commit was made; the top's figures below from f39f8cb predate the cancellation and are marked so. The clean-checkout `make signoff` of 728a60c reached the top's detailed routing, with a placement and a tree-stage database equal byte for byte to the working build's, and did not finish.

RTL freeze: the RTL of commit d2f4f72 (2026-12-24) is frozen. Late changes since, each with its reason (Design review, Late changes): the search keeps the stored lag when its peak is not distinct (test=envelope_lag), the search's products and score unit are pipelined (the clk_half setup miss of sign-off 1), the DSP reset synchronizer is one two-stage reset synchronizer (crossing entry of scheme other), the neighbour cancellation (test=adjacent), the cancellation's timing for the layout (the carrier's first placement with it read -6.1 ns; two-cycle paths with written reasons and bench probes, bit-exact with the earlier RTL, runs/cll_carrier_cancel_2.rst), the exports sum split across its register (-1.65 ns at the top's tree stage) and the DAC summer's samples registered at the east end (-0.454 ns at the tree stage; runs/cll_top_cts_5.rst).

| target | limit | measured | run |
|---|---|---|---|
| loop latency, ADC capture to DAC launch, impulse-response peak, worst phase | at most 40 clk_dsp cycles | 33, and 33 on each clk_half phase | bench run test=workload (top `--only` run and the carrier's clean-checkout sign-off at 728a60c) |
| search time per lag, (retrain_cycles - 128) x SEARCH_LAGS / 64 | at most 512 clk_half cycles | 511.6 (retrain_cycles 32,871, SEARCH_LAGS 1) | bench run test=workload |
| four carriers one channel apart, closed | feedback within 3%, DAC within 5%, 1% drift, no limit | 299.9, 249.9, 349.9, 199.9 of 300, 250, 350, 200; DAC within 0.1%; drift 0.0; no limit (0f62fb1; the RTL since is bit-exact with it) | bench run test=adjacent |
| training beside three closed carriers one channel apart | 546 LSB | 1 LSB, lag 16, K 128/1024 (0f62fb1) | bench run test=adjacent |
| modem throughput per carrier | 2.7 MS/s | 2.700 MS/s on each carrier | bench run test=workload |
| carrier cells (synthesis) | planned 17,000, bar 1.5 times the limits' 34,000 | 37,872 logic cells by sign-off's size check, 39,935 in the synthesis report (u_cancel 12,603 in the synthesis report) | carrier sign-off, size |
| top cells (synthesis) | planned 14,000, bar 1.5 times the limits' 28,000 | 39,470 in the synthesis report (the cancellation's top units included); sign-off's size check not run on it | top synthesis stage (728a60c) |
| carrier outline | about 1.6:1, goal 956,000 um2 | not met: 909.60 x 1,451.52 um (1.60:1), 1,320,303 um2, by the 54% rule on the carrier with the cancellation (signoff/pending) | carrier sign-off, placement, goals |
| top outline | about 2:1, goal 5,019,000 um2 | not met: by the 52% rule, cells 568,080 um2 and SRAM 79,720 um2 give a band of 336.42 um, die 3,708.48 x 1,803.06 um (2.06:1), 6,686,612 um2 (signoff/pending) | top floorplan stage (728a60c) |
| carrier setup / hold slack, func, slow and fast | 0 or more | setup +0.071 ns slow, +0.810 typ, +1.096 fast; hold +0.258 slow, +0.130 typ, +0.050 fast; shift setup +1.773 slow, hold +0.051 fast (de528ba; the clean-checkout build of 728a60c gives the same netlist and +0.071 / +0.050 ns) | carrier sign-off, slack |
| carrier slew, capacitance, fanout | Liberty limits | met at every corner (the ECO sized a buffer and a flop and split one net of fanout 12) | carrier sign-off, electrical |
| carrier DRC, LVS, antenna, routing | clean | clean: DRC 0 on every deck, LVS, antenna and routing pass | carrier sign-off |
| carrier static IR drop | 1.5% | 0.073% (0.871 mV); power 44.7 mW at the bench workload | carrier sign-off, ir |
| carrier coverage and mutants | 90%; 85% of 30, 70% of 20 | lines 99.66%, branches 99.59%; mutants 28 of 30 and 17 of 20 (survivors listed below) | carrier sign-off in the clean checkout of 728a60c |
| top coverage, lines and branches | 90% | 99.50% / 99.35% | `signoff run signoff/cll_top.toml --only lock,design,bench,coverage,mutants` (728a60c) |
| top mutants caught, all modules and control logic | 85% of 30, 70% of 20 | 29 of 30 and 18 of 20 (survivors 24, 99 and 109, listed below) | the same run |
| top setup / hold, placement to detailed route, flow estimates | 0 or more | placement: setup met, hold -0.491 ns before the tree; tree stage after repair: setup +0.042 ns, hold +0.145 ns slow and +0.054 ns fast; global route after repair: met; detailed route: setup -0.026 ns at 1 endpoint, hold +0.145 ns, 0 DRC, 0 antenna violations | runs/cll_top_cts_5.rst, runs/runs.csv (728a60c) |
| top insertion and crossing skew, tree stage, estimated wires | 4.6 ns; 0.6 ns | insertion 4.133 ns (clk_dsp), 3.817 ns (clk_half), 3.951 ns (clk_qtr) slow; crossing skew -0.504 ns worst (u_carrier_reset1/stage into u_carrier1's clk_half) | tree stage checks (728a60c) |
| top setup slack, func, slow | 0 or more | build of f39f8cb, before the cancellation: -0.207 ns at 1 of 8,710 endpoints (u_dac_sum/pair_low[15]) | top sign-off --only (f39f8cb) |
| top hold, func and shift, slow and fast | 0 or more | build of f39f8cb: met (worst +0.054 ns) | top sign-off --only (f39f8cb) |
| top slew, capacitance, fanout | Liberty limits | build of f39f8cb: capacitance not met at 3 pins (315.8 fF) | top sign-off --only (f39f8cb) |
| flat timing across the levels, every mode and corner | 0 or more | build of f39f8cb: not met in func slow (clk_dsp -0.007 ns, recovery -0.046 ns) | make flat-timing (f39f8cb) |
| insertion delay, pin to any flop or SRAM, flat | 4.6 ns | build of f39f8cb: 3.962 ns slow, 1.772 ns fast | make clock-skew (f39f8cb) |
| skew within each clock, flat | 0.6 ns | build of f39f8cb: 0.458 ns worst | make clock-skew (f39f8cb) |
| skew at the clk_dsp/clk_half/clk_qtr crossing flops, flat | 0.6 ns | build of f39f8cb: -0.680 ns clk_dsp to clk_half at the slow corner (u_carrier_reset0/stage); every other pair met | make clock-skew (f39f8cb) |
| top DRC, LVS, antenna, routing, IR | clean, 1.5% | build of f39f8cb: clean; IR 0.378%, 0.503% with the straps | top sign-off --only (f39f8cb) |
| scan chains flushed through the routed netlists | every chain | build of f39f8cb: PASS (top 3,034/3,034/3,034/3,021, carrier 501/501/501/499) | make scan-sim (f39f8cb) |

## Closed and open

Closed:

- Specification, bit-exact model (`make model`), design review with the neighbour-cancellation review (N1 to N14) and the late changes, full RTL of both levels with the neighbour cancellation (residual split, gain estimate, CANCEL and PHASE[31:16]).
- Testbench: 12 runs on both levels, all passing; test=adjacent with four carriers one channel apart and a training beside three closed ones; the cancellation matches the model word for word in test=workload, and the decimator saturates high and low on every rail of every carrier in test=fullscale. test=fullscale also closes a loop from open loop and from hold without a step, test=resets checks that a DSP reset clears the feedback NCO word, and test=regs that test_mode clocks the modem port from clk_dsp alone. The timing probes (`make probes`) check that the cancellation's two-cycle paths hold their operands and load only on their edges; each probe was seen to fail on a mutated copy.
- The cancellation's timing in the carrier (runs/cll_carrier_cancel_2.rst), and the exports sum and DAC summer restructured for the top (runs/cll_top_cts_5.rst), each without changing a word or a cycle at the ports.
- Carrier: laid out and signed off to OPEN on its outline goal alone, rebuilt from a clean checkout of 728a60c with the same netlist.
- Top clock tree: insertion within 4.6 ns at the slow corner (4.133 ns, from 5.369 ns), every tree check in both modes at three corners, on estimated wires (runs/cll_top_cts_5.rst). The gate cell now drives one strong buffer beside it, H-tree repeaters are buf_16 every 400 um, carrier and register pins left on clones of a branch root go back on the branch, and lockup latches stay behind buffers that also drive functional loads.
- Top placement times the carrier pins as the carrier's built views give them (the planned tree was taken back twice before, 1.5 ns optimistic on carrier outputs), and every carrier output has a buffer at its pin.
- Hand-off views (`make views`) and the integration notes; the carrier pin table is that of the current pin script.

Open (signoff/pending gives each with its figure):

- The top is routed with the cancellation (728a60c, 0 DRC, setup -0.026 ns on the flow's estimate) but has not been through the ECO, the final stage or sign-off. The top's sign-off, flat timing, clock skew, scan shift, utilization and IR-between-straps checks have not run on a layout with the cancellation; their last figures are from the build of f39f8cb. The four-state simulation, which runs on the RTL, passes at 728a60c (`make four-state`; also in CI).
- Carrier outline over its locked goal: 909.60 x 1,451.52 um = 1,320,303 um² against 956,000 (the cancellation, 12,603 cells in synthesis, by the 54% rule). This is the only item between the carrier and SIGNOFF PASS.
- Top outline over its locked goal: 3,708.48 x 1,803.06 um = 6,686,612 um² (2.06:1) against 5,019,000; both goals were taken from the design before the cancellation.
- Carrier mutant survivors, each without a better test, by reasoning only: 6 (u_transmit_nco.clear_high never reset; it is 0 at release because the carrier's clear is low in reset), 9 (u_decim2.delay_i never reset; flushed from a register held at 0 over the minimum reset), 108 (write_port never reset; a stale write puts 0 into register 0, which is 0), 95 (the export enable's load beat inverted; mode and enable change on clk_qtr edges only, so the loaded value is the same) and 106 (half_toggle inverted; the top releases every carrier at one phase, so the correction never acts; not shown by a probe).
- Top mutant survivors: 24 (u_clkgen.clearing stuck at 0; clk_half pulses are missed only while every clk_half register is in reset; caught by `make probes`), 109 (the capture's feedback-write lag test stuck at 1; the early writes are overwritten before done rises) and 99 (the underflow counter's saturation at 65,535, which needs about 24 ms of simulation, beyond the bench's budget).
- The cancellation's in-band error on modulated carriers under the PA was not measured; the bench has no PA model.
- Interface review finding C1 (Design review, Collision cases): a second SWITCH_c in the two edges around the end of a running capture can queue a carrier that is still capturing; the RTL is not changed.
- `make signoff` from a clean checkout of 728a60c ran through the carrier's sign-off and the top's tree stage into its detailed routing and did not finish; release 1.0 has not been made.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the Debian packages that it uses and fails on a missing tool.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model check, specification build, `signoff --only lock,design,bench,mutants,coverage` on the top and `lock,design,bench,coverage` on the carrier, four-state simulation, timing probes, carrier flow through placement with the floorplan and scan check, early sign-off on both levels |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each level, the hand-off views, then the own checks (scan shift, four-state, utilization, flat timing, clock skew, IR between straps) |
| `make carrier-final`, `make top-final` | flow to the final database and GDS; a stage is redone when its inputs' content changes |
| `make carrier-abstract` | LEF and Liberty views of the carrier, one corner per session (from the final database; CI asks for the placed one), with antenna areas added to the LEF's pins |
| `make views` | hand-off views of both levels in build/views (GDS, netlists, SPEF per corner, carrier LEF and Liberty, SDC per mode, carrier pin order) with a manifest |
| `make model`, `make tables` | bit-exact model self-check, the residual split's adjacent-carrier cases included; regenerates the ROM tables and `tests/cases/model_*` |
| `make model-study` | the earlier cancellation schemes against the adjacent-carrier bounds (`--study`, reports only) and the neighbour cancellation study |
| `make probes`, `make four-state`, `make scan-sim`, `make utilization`, `make flat-timing`, `make clock-skew`, `make ir-straps` | the own checks, one at a time |

`build/` holds every result and is not committed. Flow stages run on 4 threads and detailed routing and the ECO on 8, pinned so that runs repeat.
