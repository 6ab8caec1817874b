# Odihamo-CLL

Odihamo-CLL is the four-carrier Cartesian-loop transmit linearizer of a DMR/TETRA radio front-end ASIC, one per transmit path. Each carrier partition (cll_carrier, placed four times) interpolates its reference from 2.7 to 43.2 MS/s, down-converts the 12-bit ADC feedback with its own NCO, closes a proportional-integral loop at 43.2 MS/s and up-converts to real IF at 172.8 MS/s. The top (cll_top) holds the modem FIFOs, the control port, the register bank, the channel table, the phase search with its CORDIC, and the four-carrier summer into the 14-bit DAC. The block is built in IHP SG13G2 from SystemVerilog for 172.8 MHz at the slow corner (1.08 V, 125 C).

![The top's final database of this build, each cell in its unit's colour (u_search red, u_modem_if green, u_regs yellow, u_chan_seq orange; colours in runs/cll_top_units.txt), the four carriers and the channel-table SRAM in outline](runs/cll_top_units.png)

![The carrier's final database of this build, each cell in its unit's colour (u_cancel red, u_ref_interp green, u_loop_filter yellow, u_interp4 blue; colours in runs/cll_carrier_units.txt), the two capture SRAMs in outline at the south-west](runs/cll_carrier_units.png)

The pictures are made by `make top-units` and `make carrier-units` (flow/scripts/unit_image.py) from the final databases.

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst), the bit-exact datapath in [doc/datapath.rst](doc/datapath.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.1 is made: tag v1.1, commit 01cfc46.** `make signoff SIGNOFF_FLAGS="--release -j 11"` ran as one command from a clean checkout of 01cfc46 with build/ empty, and gave **SIGNOFF PASS cll_carrier: 30 passed** and **SIGNOFF PASS cll_top: 31 passed** under the release bars (the record check equal on 26 of 26 figures at each level, signoff/pending empty), and every own check passed: flat timing in every mode and corner, clock skew and insertion at both corners, scan shift, four-state, utilization, IR between the straps and the SDC crossing check. The run took 5 h 19 min (19,130 s) on 2026-12-26 and 27 (runs/release_1_1.rst). Its design changes against release 1.0: every crossing among clk_dsp, clk_half and clk_qtr is a single-cycle path in the RTL and in both levels' functional SDCs (`make sdc-crossings`), collision findings C1 and C2 are fixed in cll_chan_seq with bench runs that fail on release 1.0, test_mode is buffered at placement, carrier mutants 14, 20 and 106 and top mutant 22 are caught, and the top's final stage compares each DSP clock's pins across the four carriers and trims the latest top sink of a clock whose skew nears the limit. Release 1.0 (tag v1.0, commit e75391d) is superseded.

Figures: from the release run at 01cfc46 (runs/release_1_1.rst), whose build repeats the one behind the sign-off runs at a442b09 (carrier) and 67fa43f (top) byte for byte in its placed and routed netlists, and whose figures equal theirs (record check); stage figures from that build's stage logs (runs/cll_top_build_1_1b.rst, runs/cll_top_build_1_1c.rst); mutants and coverage as each row names. The commits after 01cfc46 change documents and records only.

RTL freeze: the RTL of commit d2f4f72 (2026-12-24) is frozen. Late changes since, each with its reason (Design review, Late changes): the search keeps the stored lag when its peak is not distinct (test=envelope_lag), the search's products and score unit are pipelined (the clk_half setup miss of sign-off 1), the DSP reset synchronizer is one two-stage reset synchronizer (crossing entry of scheme other), the neighbour cancellation (test=adjacent), the cancellation's timing for the layout (the carrier's first placement with it read -6.1 ns; runs/cll_carrier_cancel_2.rst), the exports sum split across its register (-1.65 ns at the top's tree stage) and the DAC summer's samples registered at the east end (-0.454 ns at the tree stage; runs/cll_top_cts_5.rst). For release 1.1, from the review of release 1.0: u_cancel's crossings made single-cycle (release 1.0's SDC gave two of them two clk_dsp cycles, against the requirements' Known risks), with the back rotation's sums registered (-0.362 ns at the first placement) and the decimator's sample held to align with N (review finding S1; runs/cll_carrier_cancel_3.rst); cll_chan_seq reads cap_done from the fourth edge after cap_start (finding C1, serious) and serves applies ahead of setups (finding C2; runs/chan_seq_collisions.rst). After the first build of release 1.1: the DAC summer's sum and the exports sum's adds are carry-save rows with carry-select blocks, the DAC summer's first row in front of its sample registers, with no change of cycle or value (the top's sign-off of e208da9 missed func slow setup by 0.352 ns in the DAC summer and by 0.089 ns in the exports sum; proofs by scripts/unit_equivalence.sh; runs/cll_top_build_1_1b.rst).

| target | limit | measured on release 1.1's build | run |
|---|---|---|---|
| crossings among clk_dsp, clk_half and clk_qtr | single-cycle, no false path or multicycle (requirements, Known risks; specification, Clocks) | met: no functional SDC of either level has an exception between two of the three clocks; the one two-cycle group is inside clk_dsp (u_cancel's export words into cancel_out, with its bench probe); release 1.0's SDC fails the check (4 of 6 exceptions) | `make sdc-crossings` (runs/own_checks_bad_input.rst); carrier sign-off, exceptions (9 exceptions) |
| loop latency, ADC capture to DAC launch, impulse-response peak, worst phase | at most 40 clk_dsp cycles | 33, and 33 on each clk_half phase | bench run test=workload in both levels' sign-off of the release run at 01cfc46 (runs/release_1_1.rst); the same at a442b09 and 67fa43f |
| retraining, search time per lag (retrain_cycles - 128) x SEARCH_LAGS / 64 | at most 512 clk_half cycles, retraining at most 32,768/SEARCH_LAGS + 128 = 32,896 | 511.6 (retrain_cycles 32,871 with the engine free); at most 32,887 with a lower carrier's setup meeting the apply (32,917 on release 1.0's RTL) | bench runs test=workload and test=apply_wait (runs/chan_seq_collisions.rst) |
| second switch at the end of a running capture (finding C1) | never searched while capturing | every delay from the directed case's 437 and 438 clk_qtr cycles and around passes (release 1.0's RTL queued the carrier at 437 and 438) | bench run test=capture_end (runs/chan_seq_collisions.rst) |
| four carriers one channel apart, closed | feedback within 3%, DAC within 5%, 1% drift, no limit | 299.9, 249.9, 349.9, 199.9 of 300, 250, 350, 200; DAC within 0.1%; drift 0.0; no limit | bench run test=adjacent in the release run at 01cfc46 (its logs equal those at a442b09 but for paths and wall times) |
| training beside three closed carriers one channel apart | 546 LSB | 32 LSB (phase 61,258 against the plant's 61,290), lag 16, K 128/1024 | the same |
| modem throughput per carrier | 2.7 MS/s | 2.700 MS/s on each carrier | bench run test=workload |
| carrier cells | planned 17,000, bar 1.5 times the limits' 34,000 | 38,579 by sign-off's size check (buffers and ties aside), 40,685 in the synthesis report; u_cancel 13,516 (12,603 in release 1.0) | carrier sign-off, size |
| carrier outline | about 1.6:1, goal at most 1,360,000 um2 | met: 916.80 x 1,466.64 um (1.60:1), 1,344,615 um2, by the 54% rule (cells 551,766 um2, SRAMs 159,440 um2) | carrier sign-off, goals; floorplan stage |
| carrier setup / hold slack | 0 or more | func setup +0.053 ns slow (recovery included), +0.920 typ, +1.159 fast; hold +0.234 slow, +0.123 typ, +0.003 fast (model register into the operand register, a clk_qtr to clk_dsp crossing); shift setup +2.095 slow, hold +0.045 fast; TNS 0 | carrier sign-off in the release run at 01cfc46 (runs/release_1_1.rst); the same at a442b09 (runs/cll_carrier_signoff_1_1.rst) |
| carrier DRC, LVS, antenna, routing, IR, slew, capacitance, fanout | clean, 1.5%, Liberty limits | clean: DRC on every deck, LVS, antenna and routing pass; static IR drop 0.088% (1.053 mV); power 45.71 mW at the bench workload; electrical met at every corner | carrier sign-off in the release run at 01cfc46; the same at a442b09 |
| carrier coverage and mutants | 90%; 85% of 30, 70% of 20 | lines 100%, branches 100%; mutants 28 of 30 and 18 of 20 (survivors 6, 9, 95 and 108); the run at a442b09 set 108 (write_port never reset) aside by rule, drew 112 (caught) and read 19 of 20 | carrier sign-off in the release run at 01cfc46; a442b09 |
| top cells | planned 14,000, bar 1.5 times the limits' 28,000 | 40,150 in synthesis (u_search 18,997, u_chan_seq 4,096, u_dac_sum 419, u_cancel_sum 439) | top synthesis of 0113bdb |
| top outline | about 2:1, goal at most 6,888,000 um2 | met: by the 52% rule, cells 570,798 um2 and SRAM 79,720 um2 give a band of 332.64 um, die 3,737.28 x 1,814.40 um (2.06:1), 6,780,884 um2, channels 20.16 um | top floorplan stage |
| top stages, slow corner | 0 or more | met after the final stage: placement -0.093 ns after repair; tree stage met after repair, insertion 4.298 ns (clk_dsp); global route -0.362 ns after repair, no overflow; detailed route -0.337 ns on the estimate, 0 antenna violations; ECO kept round 1 at -0.007 ns (u_cancel_sum/low_bits[7]); final stage (boundary repair of 67fa43f) kept round 2 with the views met in every mode and corner, flat +0.064 ns slow setup and +0.050 ns fast hold, carrier pin windows within 0.12 ns slow, every clock's skew within 0.52 ns | runs/cll_top_build_1_1b.rst (stages to the ECO), runs/cll_top_build_1_1c.rst (final stage) |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS cll_top: 31 passed under the release bars; not applicable: frozen, rebuilt, faults (levels passes on the carrier's report of the same run; record equal on 26 of 26 figures); func setup +0.036 ns slow, +0.742 typ, +1.042 fast; func hold +0.259 slow, +0.131 typ, +0.050 fast; shift setup +3.909 slow, hold +0.050 fast; TNS 0; DRC on every deck, LVS, routing, antenna, gate-level runs and electrical pass; 231.9 mW; IR 0.19%; 40,150 cells in synthesis | `make signoff SIGNOFF_FLAGS="--release -j 11"` at 01cfc46 (runs/release_1_1.rst); the same in `signoff run --record -j 14` at 67fa43f (runs/cll_top_build_1_1c.rst) |
| flat timing, insertion, skew, crossing skew, pin windows | 0 or more; 4.6 ns; 0.6 ns; 0.6 ns; 0.15 ns | met: flat timing PASS in every mode and corner (func slow setup +0.064 ns, hold +0.235 ns; func fast setup +0.956, hold +0.050 ns (clk_half); shift slow setup +2.095, hold +0.235 ns; shift fast setup +4.798, hold +0.050 ns; TNS 0); insertion 4.246 ns slow (clk_half), 1.931 ns fast; skew within clk_dsp 0.512 ns, clk_half 0.520 ns and clk_qtr 0.514 ns slow (0.331 / 0.291 / 0.278 ns fast); crossing skew at most 0.538 ns slow (clk_dsp to clk_qtr, u_rstgen into u_modem_if) and 0.226 ns fast; carrier pin windows 0.028 to 0.108 ns slow, 0.023 to 0.118 ns fast | `make flat-timing`, `make clock-skew` in the release run at 01cfc46 (logs equal to those on the build of 67fa43f but for paths); the build of 400ae76 read 0.602 ns within clk_qtr and 0.604 ns clk_qtr to clk_half (runs/cll_top_build_1_1c.rst) |
| scan chains, utilization, IR between the straps | every chain; 54% and 52%; 1.5% | PASS: every chain flushed through the routed netlists (top chains of 4,827 / 4,827 / 4,827 / 4,794 flops through the carriers, carrier 928 / 928 / 928 / 921); utilization PASS (carrier 54.1% at the floorplan, 59.9% final; top band 53.2% at the floorplan, 68.5% final); IR between the straps 0.0035% (worst u_carrier1 VSS), 0.283% in all with the carrier's 0.088% and the top's 0.191%, against 3.0% (PASS) | `make scan-sim`, `make utilization`, `make ir-straps` in the release run at 01cfc46; the same on the build of 67fa43f |
| top coverage and mutants | 90%; 85% of 30, 70% of 20 | lines 100%, branches 99.79%; mutants 29 of 30 and 19 of 20 (survivors 24 and 108); mutant 22 is caught by test=fullscale | top sign-off in the release run at 01cfc46; the same at 67fa43f; test=fullscale's case at K 1023 (a8d8b2b) for mutant 22 |

## Closed and open

Closed in this build:

- Every crossing among clk_dsp, clk_half and clk_qtr is single-cycle in the RTL (u_cancel's model is a clk_qtr register read by the rotation's operand registers, and the back rotation's sums go through a clk_dsp register into a clk_qtr hold), and no functional SDC has an exception among the three; `make sdc-crossings` checks it on both levels and flat, in CI, and fails on release 1.0's carrier SDC. The residual of the shares and the low-pass is one loop sample late (datapath chapter, Schedule), with the decimator's sample held to align with N, and the model follows bit for bit.
- The single-cycle cancellation was worked through before its layout (Design review, Review of the single-cycle cancellation, S1 to S7); S1 (the residual misaligned by one sample, -3.4% at 100 kHz spacing under the PA) and S2 (N's add in one cycle, -0.362 ns) are fixed.
- Collision findings C1 (serious) and C2 are fixed in cll_chan_seq; test=capture_end and test=apply_wait fail on release 1.0's RTL and pass now. The host rule for a second switch on one carrier is withdrawn (Ports and registers).
- test_mode is buffered at placement, and the boundary stage no longer buffers it (runs/test_mode_buffer.rst).
- Carrier mutants 14, 20 and 106 are caught by new checks in test=fullscale, test=workload and test=resets (runs/carrier_mutants_1_1.rst).
- Release 1.1 is made (tag v1.1 at 01cfc46): `make signoff SIGNOFF_FLAGS="--release -j 11"` as one command from a clean checkout gave SIGNOFF PASS cll_carrier: 30 passed and SIGNOFF PASS cll_top: 31 passed under the release bars, and every own check passed, in 5 h 19 min (runs/release_1_1.rst). The build repeats the one behind the sign-off runs at a442b09 and 67fa43f byte for byte in its placed and routed netlists (runs/cll_top_build_1_1c.rst).
- CI has twelve checks now (`make sdc-crossings` added). A trial of .ci/run on a clean clone of a442b09 with an empty HOME, on a machine loaded by the top's sign-off and final stage, gave 12 passed and 0 failed in 1,995 s (the trial of 400ae76, 1,892 s, also passed); the commits after a442b09 change the top's final stage, which CI does not run, and documents.
- The DAC summer and the exports sum are carry-save rows with carry-select blocks (5af6819, 0113bdb; Design review, Late changes), proven equal to the earlier units on every cycle by `scripts/unit_equivalence.sh` (Yosys induction; a copy with one wrong select fails it). In the top's second build the DAC summer keeps slack at every stage after placement, and the exports sum reads -0.362 ns at global route against release 1.1's first build's -1.004 ns.
- The top's register branches now aim 0.05 ns earlier for clk_dsp and clk_half and 0.08 ns later for clk_qtr than the carrier's mean tree delays (flow/scripts/top/balance.tcl), for the skew within clk_dsp and the crossing skews of the first build.
- The boundary stage buffers a failing view endpoint's gate that has no larger drive, and puts a delay cell in front of a top register that flat timing finds short of hold at the fast corner (carrier 3's tx_data into u_dac_sum/fourth, -0.029 ns flat); both are in the stage's log (build/cll_top/reports/boundary_rounds.txt).
- Skew within each DSP clock is met (0.512, 0.520 and 0.514 ns slow; 0.608 ns within clk_qtr on the second build). The final stage compares each DSP clock's pins across the four carriers and takes a tree pad off a pin more than 0.15 ns after the earliest carrier's, where the carrier's window allows it; it takes a pad off a top sink that is its clock's latest more than 0.57 ns after the earliest sink (the channel-table SRAM's 0.24 ns sink pad and one on u_search/work[35]); and a carrier that loses a pad gets no window pad in the same round (runs/cll_top_build_1_1c.rst).
- The bench's own copies of both summers (tb/cll_tb_sums.sv, in test=fullscale) drive both saturations from either carry of the split adds and compare every cycle with the specification's sums. Top mutant 22 (cll_cancel_sum's below_one stuck at 0) is caught in the design's instance by a second whole-residual saturation case at K 1023 in test=fullscale, whose exports sum passes both rails 218 times, 22 of them below -32768 with the low carry set (a8d8b2b).
- The bench's release-phase comparison leaves out scan_out, which the routed carrier drives from its chains' last flops (the carrier's gate-level run failed on it), and the bench's own two carriers are clocked in every run, since the sign-off tests every copy of cll_carrier in the bench (its power check failed on their stopped clocks).
- `make signoff` runs the carrier's sign-off beside the top's build, about 40 minutes sooner than in series.
- Release 1.0 (tag v1.0) was signed off as recorded in runs/release_1_0.rst; release 1.1 supersedes it.

Open:

- Across the carriers clk_qtr's pins still spread 0.170 ns slow (u_carrier1 at 2.156 ns, u_carrier2 at 1.986 ns): u_carrier1's branch has no pad left to take off. Skew within clk_qtr is met at 0.514 ns, and the spread is no limit of its own.
- Carrier mutant survivors: 6, 9 and 108 (registers never reset, by reasoning only, as in release 1.0; the sign-off at a442b09 set 108 aside by rule, the release run counted it), and 95 (the export enable's load beat inverted), which no input sequence at the carrier's ports can show: CANCEL and MODE change only at clk_qtr edges or by rst_n, and once dsp_phase is right both loads sample the same clk_qtr cycle (Design review, Carrier release phase). Top mutant survivors 24 and 108 (release 1.0's 109), by reasoning from the RTL as before.
- Finding P1 (minor): a carrier released 2 or 3 clk_dsp edges after a clk_qtr edge keeps a wrong dsp_phase for one clk_dsp cycle after the first clk_qtr edge, and a reference sample at that edge loses its newest tap (tx_data 1 LSB off). The top never releases there; the bench's +release_early shows it and stays a listed miss outside the sign-off runs (Design review, Carrier release phase).
- Collision findings C3 and C4 (minor) are described as built, with no run.
- An open carrier's whole residual keeps each neighbour's change over one loop sample (review finding S4): a training beside a closed neighbour one channel away writes back 18 LSB off in the model (bound 180), and the bench's training beside three closed carriers 32 LSB (release 1.0: 1).
- The carrier's fast-corner hold is +0.003 ns on a clk_qtr to clk_dsp crossing, with little left for flat timing.
- The cancellation's in-band error on modulated carriers under the PA was not measured; the bench has no PA model. No abstract or timing model of cll_top itself is written.
- The bench's twelve runs take 90 s in all with the bench's own two carriers clocked in every run (64 to 67 s before), over the 40 s that sign-off notes as slow for the gate-level runs and mutants.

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

`build/` holds every result and is not committed. Flow stages run on 4 threads; the carrier's route and ECO run on 8 and the top's route, ECO and final stage on 12, each pinned so that runs repeat.
