# Odihamo-CLL

Odihamo-CLL is the four-carrier Cartesian-loop transmit linearizer of a DMR/TETRA radio front-end ASIC, one per transmit path. Each carrier partition (cll_carrier, placed four times) interpolates its reference from 2.7 to 43.2 MS/s, down-converts the 12-bit ADC feedback with its own NCO, closes a proportional-integral loop at 43.2 MS/s and up-converts to real IF at 172.8 MS/s. The top (cll_top) holds the modem FIFOs, the control port, the register bank, the channel table, the phase search with its CORDIC, and the four-carrier summer into the 14-bit DAC. The block is built in IHP SG13G2 from SystemVerilog for 172.8 MHz at the slow corner (1.08 V, 125 C).

![The top's final database of this build, each cell in its unit's colour (u_search red, u_modem_if green, u_regs yellow, u_chan_seq orange; colours in runs/cll_top_units.txt), the four carriers and the channel-table SRAM in outline](runs/cll_top_units.png)

![The carrier's final database of this build, each cell in its unit's colour (u_cancel red, u_ref_interp green, u_loop_filter yellow, u_interp4 blue; colours in runs/cll_carrier_units.txt), the two capture SRAMs in outline at the south-west](runs/cll_carrier_units.png)

The pictures are made by `make top-units` and `make carrier-units` (flow/scripts/unit_image.py) from the final databases.

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst), the bit-exact datapath in [doc/datapath.rst](doc/datapath.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.2 is signed off at both levels on one build and is not yet made.** Its RTL mends seven faults at the ports of release 1.1, each at its cause and each with a check in the testbench or the timing probes that fails on release 1.1's RTL and passes now (runs/faults_1_2.rst): the interrupt level after a clearing write, car_status[1] after a MODE write, an export gated by two cycles, the open carrier's whole residual (review finding S4, which also takes the scatter out of trainings beside closed carriers), and three reset crossings (cfg_ack and cfg_rdata under the DSP reset's copy on clk_cfg, ref_iq, the interrupt events and the counter reads under the FIFO read sides' reset, and the control reset released before the DSP logic). The carrier's layout of this RTL is built and signed off: **SIGNOFF PASS cll_carrier: 29 passed** (`signoff run --record -j 4` on the build of d4c3244, runs/cll_carrier_build_1_2.rst). The top's layout of this RTL on that carrier is built and signed off as well: **SIGNOFF PASS cll_top: 30 passed** (`signoff run --record -j 10` on the same build, runs/cll_top_build_1_2.rst), with the own checks listed in the table. The release run (`make signoff SIGNOFF_FLAGS="--release"` as one command from a clean checkout) and the tag have not been done.

Release 1.1 (tag v1.1, commit 01cfc46) is the last release made. It was signed off by `make signoff SIGNOFF_FLAGS="--release -j 11"` from a clean checkout (runs/release_1_1.rst), and release 1.0 (tag v1.0, commit e75391d) is superseded.

Figures: each row names its build. "1.2" rows come from the carrier's sign-off run on the build of d4c3244 (RTL of 8a4c3a7 to 3954e1d), from the bench of that RTL (bench binary of 4779dff for the 90 retrainings); the top's rows from the top's sign-off run and the own checks on the same build (d4c3244 with the boundary stage of 7ef879f); "1.1" rows come from the release run at 01cfc46.

RTL freeze: the RTL of commit d2f4f72 (2026-12-24) is frozen. Every later change is listed with its reason in the design review (Late changes): for release 1.1 the search's kept lag and pipelining, the reset synchronizer, the neighbour cancellation and its timing, the summers' carry-select rows, u_cancel's single-cycle crossings and the collision fixes C1 and C2; for release 1.2 the seven port faults above (runs/faults_1_2.rst).

| target | limit | measured | build and run |
|---|---|---|---|
| crossings among clk_dsp, clk_half and clk_qtr | single-cycle, no false path or multicycle (requirements, Known risks; specification, Clocks) | met: no functional SDC of either level has an exception between two of the three clocks; the one two-cycle group is inside clk_dsp (u_cancel's export words into cancel_out, with its bench probe); release 1.0's SDC fails the check (4 of 6 exceptions) | 1.2: `make sdc-crossings` in the CI trial of 4779dff (both levels and flat on the synthesized netlists); carrier sign-off, exceptions (9 exceptions) |
| loop latency, ADC capture to DAC launch, impulse-response peak, worst phase | at most 40 clk_dsp cycles | 33, and 33 on each clk_half phase | 1.2: bench run test=workload in the carrier's sign-off on the build of d4c3244 |
| retraining, search time per lag (retrain_cycles - 128) x SEARCH_LAGS / 64 | at most 512 clk_half cycles, retraining at most 32,768/SEARCH_LAGS + 128 = 32,896 | 511.6 (retrain_cycles 32,871 with the engine free, unchanged by the capture's extra cycle, which lies before the search); at most 32,887 with a lower carrier's setup meeting the apply | 1.2: test=workload in the same run; test=apply_wait (runs/chan_seq_collisions.rst) |
| second switch at the end of a running capture (finding C1) | never searched while capturing | every delay from the directed case's 437 and 438 clk_qtr cycles and around passes | 1.2: bench run test=capture_end in the same run |
| four carriers one channel apart, closed | feedback within 3%, DAC within 5%, 1% drift, no limit | 299.9, 249.9, 349.9, 199.9 of 300, 250, 350, 200; DAC within 0.1%; drift 0.0; no limit | 1.2: bench run test=adjacent in the same run |
| trainings beside three closed carriers one channel apart | 546 LSB, K within 3% | carrier 1 from 12,000 LSB away: 3 LSB (61,293 against the plant's 61,290), lag 16, K 128; six retrainings of carriers 0, 3 and 1 on training words within 900: 24 to 60 LSB, K 127 and 128 (release 1.1's RTL: up to 449 LSB, K 123 to 137); 90 such retrainings: worst 111 LSB, rms 35 to 55 LSB, K 126 to 129 | 1.2: test=adjacent in the same run; the 90 from the bench binary of 4779dff with +trainings=90 (runs/faults_1_2.rst) |
| modem throughput per carrier | 2.7 MS/s | 2.700 MS/s on each carrier | 1.2: bench run test=workload |
| carrier cells | planned 17,000, bar 1.5 times the limits' 34,000 | 38,911 by sign-off's size check (buffers and ties aside), 41,067 in synthesis | 1.2: carrier sign-off, size |
| carrier outline | about 1.6:1, goal at most 1,360,000 um2 | met: 918.24 x 1,466.64 um (1.60:1), 1,346,728 um2, by the 54% rule | 1.2: carrier sign-off, goals; floorplan stage |
| carrier setup / hold slack | 0 or more | func setup +0.043 ns slow, +0.894 typ, +1.175 fast; hold +0.274 slow, +0.138 typ, +0.022 fast; shift setup +2.498 slow, hold +0.053 fast; TNS 0 (release 1.1: fast hold +0.003 ns) | 1.2: carrier sign-off on the build of d4c3244 |
| carrier DRC, LVS, antenna, routing, IR, slew, capacitance, fanout | clean, 1.5%, Liberty limits | clean: DRC on every deck, LVS, antenna and routing pass; static IR drop 0.098% (1.181 mV); power 44.90 mW at the bench workload; electrical met at every corner | 1.2: the same run |
| carrier coverage and mutants | 90%; 85% of 30, 70% of 20 | lines 100%, branches 100%; mutants 28 of 30 and 18 of 20 (survivors 6, 9, 97 and 107) | 1.2: the same run |
| top cells | planned 14,000, bar 1.5 times the limits' 28,000 | 36,782 by sign-off's size check, 40,013 in synthesis (u_search 18,862, u_modem_if 6,597, u_regs 4,490, u_chan_seq 4,105) | 1.2: top sign-off, size; top synthesis of 3954e1d |
| top outline | about 2:1, goal at most 6,888,000 um2 | met: by the 52% rule, cells 569,678 um2 and SRAM 79,720 um2 give a band of 332.64 um, die 3,743.04 x 1,814.40 um (2.06:1), 6,791,372 um2, channels 20.16 um | 1.2: top floorplan stage; top sign-off, goals |
| top stages, slow corner | 0 or more | met after the final stage: placement -0.022 ns after repair; tree stage met after repair; global route -0.453 ns after repair, no overflow; detailed route -0.088 ns on the estimate; ECO met every mode and corner in round 1; final stage kept boundary round 2 (views met, flat +0.150 ns slow setup, +0.057 ns fast hold, pin windows within 0.133 ns) after round 4 of its first run crashed in the router | 1.2: runs/cll_top_build_1_2.rst |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS cll_top: 30 passed; not applicable: frozen, rebuilt, faults, record (levels passes on the carrier's report of the same build); func setup +0.071 ns slow, +0.859 typ, +1.118 fast; func hold +0.197 slow, +0.115 typ, +0.057 fast; shift setup +4.042 slow, hold +0.057 fast; TNS 0; DRC on every deck, LVS, routing, antenna, gate-level runs and electrical pass; 226.3 mW; IR 0.163% | 1.2: `signoff run --record -j 10` on the build of d4c3244 and 7ef879f |
| flat timing, insertion, skew, crossing skew, pin windows | 0 or more; 4.6 ns; 0.6 ns; 0.6 ns; 0.15 ns | met: flat timing PASS in every mode and corner (func slow setup +0.150 ns, hold +0.197 ns; func fast setup +1.007, hold +0.057 ns; shift slow setup +2.498, hold +0.197 ns; shift fast setup +4.843, hold +0.057 ns; TNS 0); insertion 4.206 ns slow (clk_dsp), 1.892 ns fast; skew within clk_dsp 0.446 ns, clk_half 0.433 ns and clk_qtr 0.497 ns slow (0.271 / 0.211 / 0.213 ns fast); crossing skew at most 0.464 ns slow (clk_half to clk_qtr, u_decim2 into u_cancel) and 0.212 ns fast; carrier pin windows 0.009 to 0.133 ns slow, 0.010 to 0.089 ns fast; pins across the carriers spread at most 0.134 ns (clk_qtr) | 1.2: `make flat-timing`, `make clock-skew` on both sign-off runs of this build |
| scan chains, utilization, IR between the straps | every chain; 54% and 52%; 1.5% | PASS: every chain flushed through the routed netlists (top chains of 4,828 / 4,828 / 4,828 / 4,798 flops through the carriers, carrier 928 / 928 / 928 / 922); utilization PASS (carrier 54.2% at the floorplan, 59.6% final; top band 53.1% at the floorplan, 67.1% final); IR between the straps 0.0034% (worst u_carrier1 VSS), 0.265% in all with the carrier's 0.098% and the top's 0.163%, against 3.0% (PASS); four-state and SDC crossings PASS | 1.2: `make scan-sim`, `make utilization`, `make ir-straps`, `make four-state`, `make sdc-crossings` on this build |
| top coverage and mutants | 90%; 85% of 30, 70% of 20 | lines 100%, branches 99.79%; mutants 29 of 30 and 20 of 20 (survivor 24); mutant 22 is caught by test=fullscale | 1.2: top sign-off on this build; the same in the CI trial of 4779dff |

## Closed and open

Closed for release 1.2:

- The interrupt level loads from the values that its clk_qtr edge writes, so a clearing write is seen on cfg_irq no later than the cycle in which cfg_ack rises, at every phase of clk_cfg (test=regs sweeps the access edge over the clk_cfg cycle; release 1.1's RTL fails 7 of 40 trials).
- A MODE write clears car_status[1] even while the output is limited (test=fullscale).
- Both halves of a loop sample's export follow MODE and CANCEL[2] as they are after edge T - 12 (datapath chapter, Arithmetic; test=workload compares the DAC words across a CANCEL write).
- An open carrier takes its whole residual from D and N of one loop sample, and the capture counts the extra sample, so the lag is unchanged and the trained angle depends only on the trained carrier's path (review finding S4, fixed). A closed carrier with CANCEL[2] clear keeps the loop latency of 33.
- No register samples what a reset clears between its own clock's edges at the control port, the modem FIFOs or the control reset's release (runs/faults_1_2.rst lists the audit); the new timing probes in `make probes` fail on release 1.1's RTL and pass now.
- The carrier's fast-corner hold on the model registers into the rotation's operands: the ECO now puts a hold delay on the path's own branch when the endpoint has no setup to spare (runs/cll_carrier_build_1_2.rst); fast hold +0.022 ns.
- The specification's false sentences and gaps (PHASE copy, loop latency of the other clk_half phase, the NCO's PHASE delay, the carrier write's edge, the scheduler's phase after the release, the engine's and queue's edges, the search tail and drain, interrupt bits 4 and 5, writes to a busy carrier, CAR_STATUS timing, stopped clk_bb and clk_cfg, the limit in the measured windows, an acknowledge high at a DSP reset) are corrected in the plan and the ports and datapath chapters.
- Across the carriers each DSP clock's pins spread at most 0.134 ns slow (clk_qtr; release 1.1's build read 0.170 ns), and every carrier pin window is within 0.133 ns.
- The top's boundary stage ends its rounds after round 3. In its first run on this build round 2 met every target, round 3 read -0.057 ns flat and round 4's incremental route crashed in the router's pin access (signal 11); the second run kept round 2 (runs/cll_top_build_1_2.rst).
- CI: trials of .ci/run on clean clones with an empty HOME gave 12 passed and 0 failed, at 4779dff in 1,575 s on a machine loaded by the carrier's ECO and the top's stages, and at 129f1f9 (every flow and RTL change of this release included; later commits change documents only) in 1,265 s.

Closed in release 1.1 and still true: single-cycle crossings among the DSP clocks (`make sdc-crossings`), collision findings C1 and C2, test_mode buffered at placement, the summers' carry-select rows with their equivalence proofs (`scripts/unit_equivalence.sh`), the top's boundary stage (pin windows, skew trims, hold pads), the bench's own summers and carriers, and `make signoff` running the carrier's sign-off beside the top's build.

Open:

- Release 1.2 is not made: the release run from a clean checkout (`make signoff SIGNOFF_FLAGS="--release"`, about 5 h 20 min in release 1.1) and the tag are left for the next run of the machine. The integration notes' wall-time table still gives release 1.1's release run.
- The divider's clear follows the reset synchronizer's output from e1 to e5, so a pin that falls again within about five clk_dsp cycles of its release can reach the divider counter between edges (plan, Divider). Release 1.1 had the same window.
- Metastable orderings at the new reset synchronizers are argued, not simulated: the FIFO write side's clear against the read side's reset synchronizer, dsp_alive against ack_seen, and late-settling first stages at the interrupt and acknowledge. Only the control release has a probe that forces the early and late outcomes.
- A closed neighbour whose trained K is off by one step in 128 leaves about 200 LSB of scatter in a training at a level of 900 (178 LSB seen beside a neighbour at K 129), and one with K 9% off spoils the next training. The retrainings therefore restore the plant's values after each training; trainings that follow trained neighbours are not bounded (runs/faults_1_2.rst).
- Carrier mutant survivors 6, 9 and 107 (registers never reset) and 97 (cancel_out's Q beat load condition stuck at 1, which changes cancel_out only in the one clk_dsp cycle before the next I beat of a sample whose gate changed, a cycle that the top's exports sum does not take); top survivor 24 (the clk_half gate not held open during the divider's clear), by reasoning from the RTL. No better test was written for them.
- Finding P1 (minor, the listed miss +release_early), collision findings C3 and C4 (described, no run).
- The cancellation's in-band error on modulated carriers under the PA was not measured; the bench has no PA model. No abstract or timing model of cll_top itself is written.
- The bench's twelve runs take 58 to 99 s in all, over the 40 s that sign-off notes as slow for the gate-level runs and mutants.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the Debian packages that it uses and fails on a missing tool.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, in two lines side by side: model check, specification build, `signoff --only lock,design,bench,mutants,coverage` on the top and `lock,design,bench,coverage` on the carrier, four-state simulation and timing probes; beside them the carrier flow through placement with the floorplan and scan check, the top's synthesis, the SDC crossing check on both levels and flat (`make sdc-crossings`), and early sign-off on both levels; each step's log in build/ci |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each level, the hand-off views, then the own checks (scan shift, four-state, utilization, flat timing, clock skew, IR between straps) |
| `make carrier-final`, `make top-final` | flow to the final database and GDS; a stage is redone when its inputs' content changes |
| `make carrier-abstract` | LEF and Liberty views of the carrier, one corner per session (from the final database; CI asks for the placed one), with antenna areas added to the LEF's pins |
| `make views` | hand-off views of both levels in build/views (GDS, netlists, SPEF per corner, carrier LEF and Liberty, SDC per mode, carrier pin order) with a manifest |
| `make model`, `make tables` | bit-exact model self-check, the residual split's adjacent-carrier cases included; regenerates the ROM tables and `tests/cases/model_*` |
| `make model-study` | the earlier cancellation schemes against the adjacent-carrier bounds (`--study`, reports only) and the neighbour cancellation study |
| `make sdc-crossings`, `make probes`, `make four-state`, `make scan-sim`, `make utilization`, `make flat-timing`, `make clock-skew`, `make ir-straps` | the own checks, one at a time |

The bench's test=adjacent takes `+trainings=N` for a longer run of its retrainings outside the sign-off, which runs six (runs/faults_1_2.rst ran 90 on the bench's own binary).

`build/` holds every result and is not committed. Flow stages run on 4 threads; the carrier's route and ECO run on 8 and the top's route, ECO and final stage on 12, each pinned so that runs repeat.
