# Odihamo-CLL

Odihamo-CLL is the four-carrier Cartesian-loop transmit linearizer of a DMR/TETRA radio front-end ASIC, one per transmit path. Each carrier partition (cll_carrier, placed four times) interpolates its reference from 2.7 to 43.2 MS/s, down-converts the 12-bit ADC feedback with its own NCO, closes a proportional-integral loop at 43.2 MS/s and up-converts to real IF at 172.8 MS/s. The top (cll_top) holds the modem FIFOs, the control port, the register bank, the channel table, the phase search with its CORDIC, and the four-carrier summer into the 14-bit DAC. The block is built in IHP SG13G2 from SystemVerilog for 172.8 MHz at the slow corner (1.08 V, 125 C).

![Routed top: the band of top logic above the four carriers](runs/cll_top_final.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst), the bit-exact datapath in [doc/datapath.rst](doc/datapath.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. Both levels are routed to GDS. The carrier's figures come from its full `signoff run --record` on commit f39f8cb (the same layout as b809006, byte for byte). The top's come from the build of commit f39f8cb, through two `signoff run --only` runs that together cover every check but the functional ones (bench, coverage, mutants, gatesim, whose RTL is unchanged since b809006), and from the own checks (runs/cll_top_signoff_3.rst). A full `make signoff` from a clean checkout was not run on this build.

- RTL of 0f62fb1: every bench run passes on both levels, test=adjacent included (`signoff run signoff/cll_top.toml --only lock,design,bench` and the same on signoff/cll_carrier.toml); coverage and mutants pass on both levels. The layout of both levels has not been rebuilt with the cancellation.
- cll_carrier: SIGNOFF OPEN, 25 checks passing, open only on bench, coverage, mutants and gatesim, all on test=adjacent.
- cll_top: slack OPEN on setup -0.207 ns at one carrier-pair sum (u_dac_sum/pair_low[15]), electrical OPEN on capacitance at 3 pins (315.8 fF worst), goals failing on the die area over its locked goal, levels OPEN because the carrier is OPEN. Crossings, drc, lvs, antenna, routing, grid, ir, clocks, constrained, exceptions, sdc, equiv, rtl, structure and placement pass. DRC is clean. Hold is met in both modes at both corners (worst +0.054 ns).
- The own checks on this build: scan shift PASS through all chains of both levels, four-state PASS, utilization PASS, IR between the top's straps PASS; flat timing fails in func slow only (clk_dsp -0.007 ns at the same pair sum, recovery -0.046 ns from u_carrier_reset0 into u_carrier0), and clock skew fails only on the clk_dsp to clk_half crossing at the slow corner (-0.680 ns from u_carrier_reset0/stage, limit 0.6).

RTL freeze: the RTL of commit d2f4f72 (2026-12-24) is frozen. Three late changes have been made since, each with its reason (Design review, Late changes; runs/cll_top_late_changes_1.rst): the search keeps the stored lag when its peak is not distinct (test=envelope_lag, which now passes), the search's products and score unit are pipelined (the clk_half setup miss of sign-off 1, now gone), and the DSP reset synchronizer is one two-stage reset synchronizer (crossing entry of scheme other, now a reset entry). Since then the neighbour cancellation has been built for test=adjacent (Design review, Late changes).

| target | limit | measured | run |
|---|---|---|---|
| loop latency, ADC capture to DAC launch, impulse-response peak, worst phase | at most 40 clk_dsp cycles | 33, and 33 on each clk_half phase (also at 0f62fb1) | bench run test=workload in both sign-off runs |
| search time per lag, (retrain_cycles - 128) x SEARCH_LAGS / 64 | at most 512 clk_half cycles | 511.6 (retrain_cycles 32,871, SEARCH_LAGS 1, also at 0f62fb1 with the gain estimate) | bench run test=workload |
| four carriers one channel apart, closed | feedback within 3%, DAC within 5%, 1% drift, no limit | 299.9, 249.9, 349.9, 199.9 of 300, 250, 350, 200; DAC within 0.1%; drift 0.0; no limit (0f62fb1) | bench run test=adjacent |
| training beside three closed carriers one channel apart | 546 LSB | 1 LSB, lag 16, K 128/1024 (0f62fb1) | bench run test=adjacent |
| modem throughput per carrier | 2.7 MS/s | 2.700 MS/s on each carrier | bench run test=workload |
| carrier cells (synthesis) | planned 17,000, bar 1.5 times the limits' 34,000 | 37,137 with the cancellation at 0f62fb1 (9,679 of them in u_cancel); 27,328 at b809006 | carrier sign-off, size |
| top cells (synthesis) | planned 14,000, bar 1.5 times the limits' 28,000 | 36,131 in the synthesized netlist (the search about 2,400 more than before the late changes) | top sign-off, size |
| carrier outline | about 1.6:1, goal 956,000 um2 | 771.36 x 1232.28 um (1.60:1), 950,532 um2 | carrier sign-off, placement, goals |
| top outline | about 2:1, goal 5,019,000 um2 | not met: 3155.52 x 1614.06 um (1.96:1), 5,093,222 um2, band 366.66 um, 20.16 um channels | top sign-off, goals (signoff/pending) |
| carrier utilization | 54% | 54.3% at floorplan; 59.1% routed | make utilization |
| top utilization (band) | 52% | 52.9% at floorplan; 61.9% routed | make utilization (f39f8cb) |
| carrier setup / hold slack, func, slow and fast | 0 or more | setup +0.084 / +1.047 ns, hold +0.315 / +0.008 ns; shift met | carrier sign-off, slack |
| top setup slack, func, slow | 0 or more | not met: -0.207 ns at 1 of 8,710 endpoints, u_carrier0 tx_data into u_dac_sum pair_low[15] (-0.542 ns at 2 endpoints in the build of b809006); the flow's per-corner timing reads the same figure | top sign-off --only, slack (f39f8cb) |
| top hold, func and shift, slow and fast; shift output hold | 0 or more | met (worst +0.054 ns) | top sign-off --only, slack (f39f8cb) |
| top slew, capacitance, fanout | Liberty limits | slew and fanout met; capacitance not met at 3 pins (worst 315.8 fF, slow; 7 pins before) | top sign-off --only, electrical (f39f8cb) |
| top clock slew, shift port skew | 150 ps, 0.6 ns | met | top sign-off --only, clocks (f39f8cb) |
| flat timing across the levels, every mode and corner | 0 or more | not met in func slow: clk_dsp setup -0.007 ns (pair_low[15]) and recovery -0.046 ns (u_carrier_reset0 into u_carrier0/half_toggle); func fast, shift slow and shift fast met | make flat-timing (f39f8cb) |
| insertion delay, pin to any flop or SRAM, flat | 4.6 ns | met: 3.962 ns slow, 1.772 ns fast | make clock-skew (f39f8cb) |
| skew within each clock, flat | 0.6 ns | met: 0.428 ns (clk_dsp), 0.458 ns (clk_half), 0.276 ns (clk_qtr) slow | make clock-skew (f39f8cb) |
| skew at the clk_dsp/clk_half/clk_qtr crossing flops, flat | 0.6 ns | not met at the slow corner: -0.680 ns from u_carrier_reset0/stage (clk_dsp, the tree's latest sink) into u_carrier0's decimator (clk_half); every other pair met, 0.347 ns worst at the fast corner; table per pair in the clock-skew log | make clock-skew (f39f8cb) |
| each carrier's three clock pins | within 0.15 ns | met: 0.126 ns worst (u_carrier0, slow), 0.056 to 0.078 ns for the others, 0.050 ns worst fast | make clock-skew (f39f8cb) |
| DRC, LVS, antenna, routing | clean | carrier: all clean. Top: DRC clean on every deck (`signoff run --only drc`, 1,776 s; the carrier checked as a black box on its own passing run), LVS, antenna and routing pass; sign-off 2's NW.b, pSD.b and off-grid markers diagnosed and fixed (runs/cll_top_signoff_3.rst) | top sign-off --only (f39f8cb) |
| static IR drop | 1.5% per level, 3% with both | carrier 0.12%, top 0.378%; along the carriers' TopMetal1 pins between the top's straps 0.003%, 0.503% in all | sign-off, ir; make ir-straps (f39f8cb) |
| power at the workload | | carrier 31.9 mW; top 41.8 mW in the full sign-off of b809006 (the top's --only runs of f39f8cb had no bench workload and read 169 mW, not comparable) | sign-off, power |
| scan chains flushed through the routed netlists | every chain | carrier 501/501/501/499, top 3,034/3,034/3,034/3,021 flops including the carriers' and 12 lockup latches: PASS | make scan-sim |
| coverage, lines and branches | 90% | top 99.49% / 98.78%, carrier 99.64% / 99.58% at 0f62fb1; the saturations of the rotation result and of the exports sum are not reached | `signoff run --only coverage` on each level |
| mutants caught, all modules and control logic | 85% of 30, 70% of 20 | top 28 of 30 and 18 of 20 (bench of 2e076dd; survivors 24, 31, 99 and 109); carrier 26 of 30 and 15 of 20 | `signoff run --only mutants` on each level |

## Closed and open

Closed:

- Specification, bit-exact model (`make model`; its carriers start with the cancellation off, as the RTL after reset), design review table with the findings of the neighbour-cancellation review (N1 to N14), full RTL of both levels with the neighbour cancellation (residual split, gain estimate, CANCEL and PHASE[31:16]).
- Testbench: 12 runs, all passing on the RTL of 0f62fb1, test=adjacent with four carriers one channel apart and a training beside three closed ones; the cancellation path matches the model word for word in test=workload, and the decimator saturated high and low on every rail of every carrier in test=fullscale. Timing probes and the divider's reset pattern run outside the sign-off bench (`make probes`).
- Carrier at b809006, without the cancellation: every stage to GDS and views; the LEF gives each pin its antenna gate or diffusion area. Full sign-off OPEN only on test=adjacent.
- Top, rebuilt with the late changes: SDC bounds with hold cut on the scan links between asynchronous clocks (constrained and exceptions pass), a VDD and VSS TopMetal1 pair in every channel from the grid stage (grid passes), clock tree 3 with matched trees to the carriers' pins, a shift branch, lockup latches, split clock nets and leaf repeaters, whose stage fails on a missed pin window, crossing skew, insertion, clock slew or shift port skew (runs/cll_top_cts_3.rst), and the ECO in rounds on sign-off's extraction, one mode and corner a session, which agrees with sign-off to the picosecond (runs/cll_top_eco_1.rst). Hold in both modes, slew, fanout and the clock checks now pass.
- Hand-off views (`make views`) and the integration notes.
- Sign-off 2's top DRC: the ECO ended its loop with the fill taken out (NW.b and pSD.b at every gap) and now puts it back first; the off-grid markers lay inside the kit SRAM and came from running the carrier's sign-off at the same time as the top's (runs/cll_top_signoff_3.rst).
- Top crossings: the stitch matches escaped first-stage names and never lets a synchronizer's first stage launch a link that gets a lockup latch; crossings pass.
- u_carrier0's clock pins: 0.126 ns apart at the slow corner in this build, within 0.15 ns.
- Incremental global routes write no congestion report (the garbled file name in the working folder).
- Interface and plan give the outcome of every case where requests meet on one register, table entry, carrier, FIFO or SRAM, with review findings C1 to C4.

Open (signoff/pending gives each with its figure):

- The layout of both levels predates the neighbour cancellation. The carrier needs 239 pins with the register and cancellation groups at two tracks (the pin script still places three), its synthesized area grows from 489,446 to 637,166 um² (so the locked outline goal of 956,000 um² can't hold at 54%), the cancellation's paths (corrected feedback from the back rotation in one clk_dsp cycle, the cancel_out to cll_cancel_sum to cancel_in legs) have not been timed, and the top's synthesis, which needs the carrier's views, has not been run. gatesim is not measured until then.
- The cancellation's in-band error on modulated carriers under the PA was not measured, the bench has no PA model, and K is held to the plant's gain (3%) in the bench but not compared word for word with the model.
- The bench's twelve runs took 29 to 42 s together in the runs of this change, and sign-off noted twice that they exceeded its 40 s (a note, not a failure); about 37.5 s before the cancellation. The spread follows the machine's load.
- Top setup -0.207 ns at one carrier-pair sum: the ECO's slow-stage buffer took the carry node from 0.862 to 0.275 ns; the adder's last xnor (the kit's only xnor2 size) still drives 36 fF in a 0.588 ns stage. A summer fence at the east end was tried and dropped, because global placement lost 10% of wirelength and u_cordic spread out (runs/cll_top_fence_1.rst).
- Top capacitance at 3 pins (up to 315.8 fF): buf_1 drivers of register-bus bits into two carriers, which the ECO's repair_design does not see because its session has no parasitics.
- Crossing skew clk_dsp to clk_half -0.680 ns at the slow corner from the carrier reset flops, and flat recovery -0.046 ns from u_carrier_reset0 into u_carrier0: the carrier reset flops hang at the end of the register tree and drive 0.38 pF into their carrier.
- Top outline over its locked goal (5,093,222 against 5,019,000 um2) after the search grew.
- Interface review finding C1 (Design review, Collision cases): a second SWITCH_c in the two edges around the end of a running capture can queue a carrier that is still capturing. Found by reading the RTL, with a directed simulation that was not kept; the RTL is not changed.
- `make signoff` has not been run end to end from a clean checkout, and the top's last full sign-off is that of b809006.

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
