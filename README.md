# Odihamo-CLL

Odihamo-CLL is the four-carrier Cartesian-loop transmit linearizer of a DMR/TETRA radio front-end ASIC, one per transmit path. Each carrier partition (cll_carrier, placed four times) interpolates its reference from 2.7 to 43.2 MS/s, down-converts the 12-bit ADC feedback with its own NCO, closes a proportional-integral loop at 43.2 MS/s and up-converts to real IF at 172.8 MS/s. The top (cll_top) holds the modem FIFOs, the control port, the register bank, the channel table, the phase search with its CORDIC, and the four-carrier summer into the 14-bit DAC. The block is built in IHP SG13G2 from SystemVerilog for 172.8 MHz at the slow corner (1.08 V, 125 C).

![Routed top of the clean-checkout build of 45980a2 with the final stage of 3f6ea76: the band of top logic above the four carriers](runs/cll_top_final.png)

The picture is the final database's, made by `flow/run_stage.sh cll_top image 6_final build/cll_top/6_final.png`.

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst), the bit-exact datapath in [doc/datapath.rst](doc/datapath.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.0** (tag v1.0) is signed off at both levels: **SIGNOFF PASS cll_carrier: 29 passed** and **SIGNOFF PASS cll_top: 30 passed**, and under the release bars (`signoff run --release`, where any open item fails) **SIGNOFF PASS cll_carrier: 30 passed** and **SIGNOFF PASS cll_top: 31 passed**, with every recorded figure equal to runs/signoff.csv. The pending list is empty. The outline goals of the locked limits follow the floorplan rule on the design with the neighbour cancellation: the carrier's 1,320,303 um2 against at most 1,360,000 and the top's 6,686,612 um2 against at most 6,888,000, each with 3% for the retiming of the cancellation's two-cycle paths in a later release. The release deviates from the requirements on those paths (Closed and open). The own checks pass: flat timing in every mode and corner, insertion, skew within each clock and crossing skew at both corners, scan shift through every chain, utilization, the IR drop between the top's straps and the four-state simulation.

Figures: the sign-off and release runs of both levels were made at commit 64fb142 (the locked limits of release 1.0) on one clean-checkout build on this machine, in which every build began empty: the carrier and the top's stages up to the ECO on the flow inputs of 45980a2 and the top's final stage on those of 3f6ea76 (runs/cll_top_boundary_2.rst, runs/cll_top_signoff_6.rst, runs/release_1_0.rst). The commits after 3f6ea76 change CI, the bench (c1844c9), the locked limits and documents, so `make signoff` at the release commit redoes no stage of that build; every figure recorded by the sign-off runs equals runs/signoff.csv. The views and the own checks ran on the same build at 3f6ea76, the four-state simulation again at 64fb142; no script or database that they read has changed since, and the SPEF of the sign-off runs at 64fb142 equals the views' below its header. `make signoff` did not run as one command: its steps ran as separate targets in that checkout, and doc/integration.rst (Rebuilding the views) gives each step's wall time, 5 h 27 min in all.

RTL freeze: the RTL of commit d2f4f72 (2026-12-24) is frozen. Late changes since, each with its reason (Design review, Late changes): the search keeps the stored lag when its peak is not distinct (test=envelope_lag), the search's products and score unit are pipelined (the clk_half setup miss of sign-off 1), the DSP reset synchronizer is one two-stage reset synchronizer (crossing entry of scheme other), the neighbour cancellation (test=adjacent), the cancellation's timing for the layout (the carrier's first placement with it read -6.1 ns; two-cycle paths with written reasons and bench probes, bit-exact with the earlier RTL, runs/cll_carrier_cancel_2.rst), the exports sum split across its register (-1.65 ns at the top's tree stage) and the DAC summer's samples registered at the east end (-0.454 ns at the tree stage; runs/cll_top_cts_5.rst).

| target | limit | measured | run |
|---|---|---|---|
| loop latency, ADC capture to DAC launch, impulse-response peak, worst phase | at most 40 clk_dsp cycles | 33, and 33 on each clk_half phase | bench run test=workload in both levels' sign-off at 64fb142 (runs/signoff.csv) |
| search time per lag, (retrain_cycles - 128) x SEARCH_LAGS / 64 | at most 512 clk_half cycles | 511.6 (retrain_cycles 32,871, SEARCH_LAGS 1) | bench run test=workload, top sign-off |
| four carriers one channel apart, closed | feedback within 3%, DAC within 5%, 1% drift, no limit | 299.9, 249.9, 349.9, 199.9 of 300, 250, 350, 200; DAC within 0.1%; drift 0.0; no limit (0f62fb1; the RTL since is bit-exact with it) | bench run test=adjacent |
| training beside three closed carriers one channel apart | 546 LSB | 1 LSB, lag 16, K 128/1024 (0f62fb1) | bench run test=adjacent |
| modem throughput per carrier | 2.7 MS/s | 2.700 MS/s on each carrier | bench run test=workload |
| carrier cells | planned 17,000, bar 1.5 times the limits' 34,000 | 37,872 by sign-off's size check (buffers and ties aside), 39,935 in the synthesis report (u_cancel 12,603) | carrier sign-off, size |
| top cells | planned 14,000, bar 1.5 times the limits' 28,000 | 36,158 by sign-off's size check (buffers and ties aside), 39,465 in synthesis (the cancellation's top units included) | top sign-off, size |
| carrier outline | about 1.6:1, goal at most 1,360,000 um2 | met: 909.60 x 1,451.52 um (1.60:1), 1,320,303 um2, by the 54% rule on the carrier with the cancellation | carrier sign-off at 64fb142, goals |
| top outline | about 2:1, goal at most 6,888,000 um2 | met: by the 52% rule, cells 568,080 um2 and SRAM 79,720 um2 give a band of 336.42 um, die 3,708.48 x 1,803.06 um (2.06:1), 6,686,612 um2 | top sign-off at 64fb142, goals; top floorplan stage |
| carrier setup / hold slack | 0 or more | func setup +0.071 ns slow, +0.905 typ, +1.348 fast; hold +0.258 slow, +0.130 typ, +0.050 fast; recovery +0.127, removal +0.052 worst; shift setup +1.773 slow, hold +0.051 fast; TNS 0 | carrier sign-off, slack |
| carrier slew, capacitance, fanout | Liberty limits | met at every corner | carrier sign-off, electrical |
| carrier DRC, LVS, antenna, routing, IR | clean, 1.5% | clean: DRC 0 on every deck, LVS, antenna and routing pass; static IR drop 0.073% (0.871 mV); power 44.7 mW at the bench workload | carrier sign-off |
| carrier coverage and mutants | 90%; 85% of 30, 70% of 20 | lines 99.66%, branches 99.59%; mutants 28 of 30 and 17 of 20 (survivors 6, 9, 95, 106 and 108, listed below) | carrier sign-off |
| top coverage and mutants | 90%; 85% of 30, 70% of 20 | lines 99.50%, branches 99.35%; mutants 29 of 30 and 19 of 20 (survivors 24 and 109, listed below) | top sign-off at 64fb142 |
| top stages, slow corner | 0 or more | placement -0.106 ns; tree stage after repair -0.174 ns, hold met; global route after repair -0.923 ns; detailed route 0 DRC, 0 antenna violations, -0.202 ns on the route stage's estimate; ECO round 0 on sign-off's extraction -0.192 ns, round 2 kept at -0.062 ns with hold met; final stage (boundary repair) round 2 kept with every mode and corner met on the views and flat | runs/cll_top_place_9.rst, runs/cll_top_boundary_2.rst |
| top setup / hold slack, every mode and corner | 0 or more | func setup +0.079 ns slow, +2.015 typ, +2.572 fast; func hold +0.184 slow, +0.105 typ, +0.051 fast; recovery +0.308, removal +0.210 worst; shift setup +4.465 slow, shift hold +0.051 fast; TNS 0 | top sign-off, slack (runs/cll_top_signoff_6.rst) |
| top slew, capacitance, fanout | Liberty limits | met at every corner | top sign-off, electrical |
| top DRC, LVS, antenna, routing, IR, gate-level runs | clean, 1.5%, pass | clean: DRC on every deck, LVS, antenna and routing pass; static IR drop 0.269%; every bench run passes on the final netlist; power 230.2 mW | top sign-off |
| crossings among clk_dsp, clk_half and clk_qtr | single-cycle, no false path or multicycle (requirements, Known risks; specification, Clocks) | not met: the carrier's SDC times three groups of u_cancel paths as two-cycle paths, two across clocks (clk_qtr into the model and operand registers on clk_dsp; back_i and back_q on clk_dsp into the corrected feedback and low-pass on clk_qtr), each with a written reason and a bench probe; an open deviation of release 1.0 (doc/plan.rst, Exceptions) | flow/cll_carrier.func.sdc; sign-off, exceptions (13 exceptions, 3 multicycle) |
| flat timing across the levels, every mode and corner | 0 or more | met, TNS 0: func slow setup +0.071 ns, hold +0.184 ns; func fast setup +1.056 ns, hold +0.051 ns; shift slow setup +1.773 ns, hold +0.184 ns; shift fast setup +4.826 ns, hold +0.051 ns | `make flat-timing` (runs/cll_top_signoff_6.rst) |
| insertion delay, pin to any flop or SRAM, flat | 4.6 ns | slow 4.302 ns (clk_dsp), 3.949 ns (clk_half), 4.041 ns (clk_qtr); fast 1.915, 1.711, 1.783 ns | `make clock-skew` |
| skew within each clock, flat | 0.6 ns | 0.529 ns worst slow (clk_dsp), 0.291 ns fast | the same |
| skew at the clk_dsp/clk_half/clk_qtr crossing flops, flat, func mode | 0.6 ns | met: -0.511 ns worst slow (clk_dsp to clk_half, u_rstgen.release_q into u_search/multiplier_b[23]), +0.504 ns the other way; -0.221 / +0.212 ns fast; one row per pair in doc/integration.rst | the same |
| each carrier's three clock pins, flat | within 0.15 ns | 0.040 to 0.094 ns slow, 0.029 to 0.075 ns fast | the same |
| scan chains flushed through the routed netlists | every chain | PASS: top chains of 1,119 / 1,119 / 1,119 / 1,114 flops, carrier 900 / 900 / 900 / 895 | `make scan-sim` |
| utilization as the specification defines it | carrier 54%, top band 52% | carrier 54.3% at the floorplan, 60.1% final; top band 52.8% at the floorplan, 67.5% final | `make utilization` |
| IR drop between the top's straps | 1.5% | PASS: 0.002% along the carriers' TopMetal1 pins (worst u_carrier1 VSS), 0.344% in all with the carrier's 0.073% and the top's 0.269%, against 3.0% | `make ir-straps` |

## Closed and open

Closed:

- Release 1.0: both levels SIGNOFF PASS at 64fb142, and both pass the release bars (`signoff run --release`), on the clean-checkout build; the pending list is empty (runs/release_1_0.rst).
- Specification, bit-exact model (`make model`), design review with the neighbour-cancellation review (N1 to N14) and the late changes, full RTL of both levels with the neighbour cancellation (residual split, gain estimate, CANCEL and PHASE[31:16]).
- Testbench: 12 runs on both levels, all passing on the RTL and on both levels' final netlists; test=adjacent with four carriers one channel apart and a training beside three closed ones; the cancellation matches the model word for word in test=workload, and the decimator saturates high and low on every rail of every carrier in test=fullscale. test=fullscale also closes a loop from open loop and from hold without a step, test=resets checks that a DSP reset clears the feedback NCO word, and test=regs that test_mode clocks the modem port from clk_dsp alone. The timing probes (`make probes`) check that the cancellation's two-cycle paths hold their operands and load only on their edges; each probe was seen to fail on a mutated copy.
- The cancellation's timing in the carrier (runs/cll_carrier_cancel_2.rst), and the exports sum and DAC summer restructured for the top (runs/cll_top_cts_5.rst), each without changing a word or a cycle at the ports.
- Carrier and top laid out from a clean checkout and signed off. The causes found on the earlier build are fixed in the flow: the carrier views under sign-off's extraction, edge and derates; the calibrated wire estimate before the ECO (first extraction within 10 ps of the route stage's estimate, runs/cll_top_place_9.rst); the boundary stage judged on flat timing of both levels and on the views, with test_mode buffered, the carrier clock pin windows and the reset crossings into the carriers repaired (runs/cll_top_boundary_2.rst).
- Flat timing across the levels in every mode and corner, insertion, skew within each clock and crossing skew at both corners, scan shift through every chain, utilization, the IR drop between the top's straps, and the four-state simulation.
- Hand-off views (`make views`: 19 files with sizes and checksums in build/views/manifest.txt, on this build) and the integration notes (doc/integration.rst), with the crossing-skew table, the loop latency of this build and the wall time of each step of `make signoff`.
- The specification's cell figures (doc/plan.rst, Levels and Units) give each level's and unit's synthesis count of this build beside the plan's estimate.
- CI runs the RTL checks and the flow checks side by side: 11 passed in 13 min 7 s on a clean clone of 2b1ef45 (the release documents) with an empty HOME on an otherwise idle machine.

Open (no check of `signoff` fails on any of them, so signoff/pending lists none):

- Two-cycle paths across clocks, a deviation from the requirements (Known risks) and the specification (Clocks; Exceptions), which time every crossing among clk_dsp, clk_half and clk_qtr single-cycle with no false path or multicycle. The carrier's SDC times three groups of u_cancel paths as two-cycle paths: from the clk_qtr registers into the model and operand registers on clk_dsp, from back_i and back_q on clk_dsp into the corrected feedback and low-pass registers on clk_qtr, and, inside clk_dsp, from export_i and export_q into cancel_out. Each has its written reason and a bench probe; sign-off's exceptions check passes them and notes that they need the project's proof or assertion. Retiming them to single-cycle paths is left to a later release; the outline goals allow 3% for it.
- Collision finding C1 (serious; Design review, Collision cases): a second SWITCH_c in the two edges around the end of a running capture can queue a carrier that is still capturing, and the search then scores stale data; the host rule in doc/interface.rst avoids it. The RTL is not changed.
- Collision finding C2 (minor): a carrier in APPLY waits behind lower-numbered carriers' setups; one setup ahead adds up to 38 clk_half cycles to its retraining, against 25 cycles of margin to the bound of 32,768/SEARCH_LAGS + 128; the RTL is not changed.
- Collision findings C3 (RESULT_c's fields are written at the end of every search, an invalid or cancelled one included, and not cleared) and C4 (the setup and apply engine serves the lowest carrier first, so a host that rewrites a lower carrier's SWITCH faster than every 19 clk_qtr cycles holds the others); both minor, described as built, no run.
- The views' 0.45 ns edge budget reads the carrier's inputs 0.1 ns or more worse than flat timing; it holds, but costs the top's repair some buffering at the carrier pins.
- test_mode: the placement's port buffering leaves an input under case analysis unbuffered; the boundary stage buffers the net after routing (37 loads behind 8 sg13g2_buf_8 and one sg13g2_buf_16). The fix at the cause, a buffer at the port at placement, is in a script that the carrier's stages share and waits for the next carrier rebuild.
- Carrier mutant survivors, each without a better test, by reasoning only: 6 (u_transmit_nco.clear_high never reset; it is 0 at release because the carrier's clear is low in reset), 9 (u_decim2.delay_i never reset; flushed from a register held at 0 over the minimum reset), 108 (write_port never reset; a stale write puts 0 into register 0, which is 0), 95 (the export enable's load beat inverted; mode and enable change on clk_qtr edges only, so the loaded value is the same) and 106 (half_toggle inverted; the top releases every carrier at one phase, so the correction never acts; not shown by a probe).
- Top mutant survivors, each without a better test, by reasoning from the RTL: 24 (u_clkgen.clearing stuck at 0; clk_half pulses are dropped only while every clk_half register is held in reset, and the capture SRAMs are idle; caught by `make probes`) and 109 (the capture's feedback-write lag test stuck at 1; the early writes land at addresses that every completed capture writes again before done rises, nothing reads a carrier while it captures, and a capture cut short by a reset is never searched). Mutant 99, which stops one carrier's underflow count, is caught: test=modem checks every carrier's UNDERFLOW count against the time since its last word (c1844c9).
- The cancellation's in-band error on modulated carriers under the PA was not measured; the bench has no PA model.
- No abstract or timing model of cll_top itself is written.
- `make signoff` has not run as one command; its steps ran as separate targets on the release build.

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

`build/` holds every result and is not committed. Flow stages run on 4 threads; the carrier's route and ECO run on 8 and the top's route, ECO and final stage on 12, each pinned so that runs repeat.
