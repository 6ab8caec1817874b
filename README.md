# Odihamo-CLL

Odihamo-CLL is the four-carrier Cartesian-loop transmit linearizer of a DMR/TETRA radio front-end ASIC, one per transmit path. Each carrier partition (cll_carrier, placed four times) interpolates its reference from 2.7 to 43.2 MS/s, down-converts the 12-bit ADC feedback with its own NCO, closes a proportional-integral loop at 43.2 MS/s and up-converts to real IF at 172.8 MS/s. The top (cll_top) holds the modem FIFOs, the control port, the register bank, the channel table, the phase search with its CORDIC, and the four-carrier summer into the 14-bit DAC. The block is built in IHP SG13G2 from SystemVerilog for 172.8 MHz at the slow corner (1.08 V, 125 C).

![The top's final database of this build, each cell in its unit's colour (u_search red, u_modem_if green, u_regs yellow, u_chan_seq orange; colours in runs/cll_top_units.txt), the four carriers and the channel-table SRAM in outline](runs/cll_top_units.png)

![The carrier's final database of this build, each cell in its unit's colour (u_cancel red, u_ref_interp green, u_loop_filter yellow, u_interp4 blue; colours in runs/cll_carrier_units.txt), the two capture SRAMs in outline at the south-west](runs/cll_carrier_units.png)

The pictures are made by `make top-units` and `make carrier-units` (flow/scripts/unit_image.py) from the final databases.

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst), the bit-exact datapath in [doc/datapath.rst](doc/datapath.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

**The RTL of this tree is release 1.4's with two search mends (d2f8b53); no build of it is signed off, and release 1.3's build is the last finished one.** The top of this RTL is placed, routed clean and through its ECO, with 10 endpoints still 0.276 ns short at the slow corner, and its final stage had not finished when the runs ended (Open). `make signoff` on this tree fails at the top's record (runs/signoff.csv holds release 1.3's top figures) until the top of this RTL is signed off with `--record`. The carrier's RTL is unchanged since 604dc1c, whose carrier layout signs off (**SIGNOFF PASS cll_carrier: 29 passed**, recorded in runs/signoff.csv). The search fits a tone at each other carrier's offset to its reference window, writes what is left back into the carrier's reference SRAM and correlates that (datapath chapter, Neighbour projection); it uses no tone when the tones would take most of a narrowband reference (Narrowband test), and both streams pass a short low-pass that keeps the down-converter's mixing image out of the lag choice (Search low-pass). Retrainings in turn one channel, 200 kHz and 1 MHz apart stay within the bounds in the sign-off's runs, a narrowband training trains valid with L0 kept beside neighbours one channel and 200 kHz away, trainings on channels 0 to 3 keep their lag within 1 in the sign-off's ten, and a search cancelled at any step leaves the next one exact. Longer runs still miss now and then, and a narrowband training one channel from neighbours that carry their own trained errors is not held to the bounds (Open).

**Release 1.3 is signed off at both levels on one build and is not made.** Its RTL (48af6ca) is the search filter's: **SIGNOFF PASS cll_carrier: 29 passed** (`signoff run --record -j 4`, runs/cll_carrier_build_1_2.rst) and **SIGNOFF PASS cll_top: 30 passed** (`signoff run --record -j 10`, runs/cll_top_build_1_3.rst). It keeps the faults above.

Release 1.2 (314a41b) was signed off at both levels and never made; its port mends are in release 1.3 (runs/faults_1_2.rst). Release 1.1 (tag v1.1, commit 01cfc46) is the last release made. It was signed off by `make signoff SIGNOFF_FLAGS="--release -j 11"` from a clean checkout (runs/release_1_1.rst), and release 1.0 (tag v1.0, commit e75391d) is superseded.

Figures: each row names its build. "1.3" rows come from release 1.3's sign-off runs (RTL of 48af6ca; the carrier's run is recorded in c02daf9, the top's in 142ddf8), from the bench of that RTL, from its bench binary for the 200 retrainings, and from the own checks on the same build. "RTL" rows come from this tree's RTL (d2f8b53) without a signed-off layout: the sign-off's Verilator bench of its twelve runs (`signoff run --only lock,design,bench`) and its bench binary for the longer runs, `make search-vectors`, `make model` and the model's studies, and the top's synthesis; the top's mutation and coverage run on 6cc1b1f (the same RTL). "1.1" rows come from the release run at 01cfc46. "1.4" rows come from the carrier layout of 604dc1c, whose carrier RTL this tree keeps, with the flow of 8cfa7d1, and from the top layout of d2f8b53 (runs/cll_build_1_4.rst).

RTL freeze: the RTL of commit d2f4f72 (2026-12-24) is frozen. Every later change is listed with its reason in the design review (Late changes): for release 1.1 the search's kept lag and pipelining, the reset synchronizer, the neighbour cancellation and its timing, the summers' carry-select rows, u_cancel's single-cycle crossings and the collision fixes C1 and C2; for release 1.2 the seven port faults (runs/faults_1_2.rst); for release 1.3 the search filter (runs/faults_1_3.rst); after it the neighbour projection (runs/faults_1_4.rst).

| target | limit | measured | build and run |
|---|---|---|---|
| crossings among clk_dsp, clk_half and clk_qtr | single-cycle, no false path or multicycle (requirements, Known risks; specification, Clocks) | met: no functional SDC of either level has an exception between two of the three clocks; the one two-cycle group is inside clk_dsp (u_cancel's export words into cancel_out, with its bench probe); release 1.0's SDC fails the check (4 of 6 exceptions) | 1.3: `make sdc-crossings` on this build; carrier sign-off, exceptions (9 exceptions) |
| loop latency, ADC capture to DAC launch, impulse-response peak, worst phase | at most 40 clk_dsp cycles | 33, and 33 on each clk_half phase | 1.3: bench run test=workload in the carrier's sign-off of this tree |
| retraining, search time per lag (retrain_cycles - 128) x SEARCH_LAGS / 64 | at most 512 clk_half cycles, retraining at most 32,768/SEARCH_LAGS + 128 = 32,896 | 511.6 (retrain_cycles 32,873 with the engine free); at most 32,887 with a lower carrier's setup meeting the apply. RTL: 509.4 (retrain_cycles 32,729: three prologue passes, the narrowband test, the solve, the write-back and 64 lag periods of 464 cycles); at most 32,743 | 1.3: test=workload in the same run; test=apply_wait. RTL: the same runs |
| second switch at the end of a running capture (finding C1) | never searched while capturing | every delay from the directed case's 437 and 438 clk_qtr cycles and around passes | 1.3: bench run test=capture_end in the same run |
| four carriers one channel apart, closed | feedback within 3%, DAC within 5%, 1% drift, no limit | 299.9, 249.9, 349.9, 199.9 of 300, 250, 350, 200; DAC within 0.1%; drift 0.0; no limit | 1.3: bench run test=adjacent in the same run |
| trainings beside three closed carriers one channel apart | with CANCEL[2] set on every carrier (with it clear a training is not held to them, at any spacing): 546 LSB, lag within 1, K within 3%, closed carriers without limit, loops within 3% afterwards | carrier 1 from 12,000 LSB away: 10 LSB (61,300 against the plant's 61,290), lag 16, K 128; all four retrained in turn, eight trainings on words within 900 keeping every trained value: 0 to 82 LSB, lag 16, K 127 to 129, no limit, afterwards 299.6, 250.0, 349.8, 199.9 (release 1.2's RTL: K 118 to 1,023, phases up to 30,597 LSB off, lags 0 and 14, closed carriers limited); 200 such retrainings: worst 417 LSB, rms 64 LSB, lag 16, K 125 to 130 | 1.3: test=adjacent in the same run; the 200 from the bench binary of 48af6ca with +trainings=200 (runs/faults_1_3.rst) |
| trainings beside closed carriers 200 kHz and 1 MHz apart, narrowband, channels 0 to 3 | as above, CANCEL[2] set on every carrier; a narrowband training valid with L0 kept, within 546 LSB and K within 3% | RTL: eight retrainings in turn 1 MHz apart at most 58 LSB off, 200 kHz apart 101 LSB, K 126 to 128, no limit; one channel apart (test=adjacent) 9 to 160 LSB, K 127 to 128; a 3.1 kHz phasor 200 kHz from its neighbours valid, L0 kept, 20 LSB off; the phasor one channel apart on each of the four carriers in two plans (test=narrow_adjacent) all 8 valid with L0 kept, 1 to 46 LSB off, K 127 to 129 (release 1.4 before the mends: K 129 to 140, 5 of 8 failed); ten trainings of carrier 1 on channels 0 to 3 (test=low_channels, seed 17) rms 24.6 LSB, worst 47, lag 16 in all (before the mends: a lag 18). Longer runs of the same bench binary: 160 trainings on channels 0 to 3 one lag 2 off (lags 14 to 17), worst 375 LSB, K 127 to 129; 200 retrainings one channel apart worst 657 LSB (one beyond 546), K 122 to 136 with 5 beyond 3% (**open**); 64 retrainings a plan 40 and 8 channels apart worst 132 and 144 LSB, K 126 to 130 | RTL: test=spacing, test=adjacent, test=narrow_cancel, test=narrow_adjacent, test=low_channels in the sign-off's bench; `+trainings=N` on its binary (runs/cll_build_1_4.rst) |
| search against the model | word for word | valid, lag kept, lag, theta, G, K and every lag's S and F match on six cases: unprojected, projected 1 MHz apart, a narrowband trainee 200 kHz apart, two alike tones (a pivot dropped), a narrowband trainee one channel apart (tones dropped by the narrowband test), full-scale words; and behind another carrier's projected search cancelled at twelve steps; fails with search_cancel held clear or one feedback word flipped, and vectors made without the narrowband test or the low-pass mismatch | RTL: `make search-vectors` |
| modem throughput per carrier | 2.7 MS/s | 2.700 MS/s on each carrier | 1.3: bench run test=workload |
| carrier cells | planned 17,000, bar 1.5 times the limits' 34,000 | 38,911 by sign-off's size check (buffers and ties aside), 41,067 in synthesis. 1.4: 38,859 by the size check, 40,998 in synthesis | 1.3: carrier sign-off, size. 1.4: carrier sign-off of this tree, size |
| carrier outline | about 1.6:1, goal at most 1,360,000 um2 | met: 918.24 x 1,466.64 um (1.60:1), 1,346,728 um2, by the 54% rule. 1.4: 919.68 x 1,470.42 um (1.60:1), 1,352,327 um2 | 1.3: carrier sign-off, goals; floorplan stage. 1.4: floorplan stage |
| carrier setup / hold slack | 0 or more | func setup +0.043 ns slow, +0.894 typ, +1.175 fast; hold +0.274 slow, +0.138 typ, +0.022 fast; shift setup +2.498 slow, hold +0.053 fast; TNS 0. 1.4: func setup +0.035 slow, +0.952 typ, +1.382 fast; hold +0.149 slow, +0.088 typ, +0.048 fast; shift setup +1.742 slow, hold +0.048 fast | 1.3: carrier sign-off of this tree (layout of release 1.2). 1.4: `signoff run signoff/cll_carrier.toml --record -j 4` on this tree (SIGNOFF PASS cll_carrier: 29 passed) |
| carrier DRC, LVS, antenna, routing, IR, slew, capacitance, fanout | clean, 1.5%, Liberty limits | clean: DRC on every deck, LVS, antenna and routing pass; static IR drop 0.098% (1.181 mV); power 44.90 mW at the bench workload; electrical met at every corner. 1.4: clean and met; IR 0.104%; 45.61 mW | 1.3: the same run. 1.4: the same run |
| carrier coverage and mutants | 90%; 85% of 30, 70% of 20 | lines 100%, branches 100%; mutants 28 of 30 and 18 of 20 (survivors 6, 9, 97 and 107). 1.4: lines and branches 100%; mutants 28 of 30 and 18 of 20 (survivors 6, 9, 98 and 108, the same four sites) | 1.3: the same run. 1.4: the same run |
| top cells | planned 14,000, bar 1.5 times the limits' 28,000 | 40,486 by sign-off's size check, 44,009 in synthesis (u_search 22,849 with its filter, u_modem_if 6,597, u_regs 4,494, u_chan_seq 4,105). RTL: 41,686 by sign-off's size check, 45,392 in synthesis (u_search 22,208, u_modem_if 6,657, u_regs 4,494, u_chan_seq 4,079); release 1.4 before the search mends took 40,927 and 44,515, the first projection's RTL 44,653 and failed the bar | 1.3: top sign-off, size; top synthesis of 48af6ca. RTL: `signoff run --only size` on d2f8b53 and the top synthesis of this build (1.4) |
| top outline | about 2:1, goal at most 6,888,000 um2 | met: by the 52% rule, cells 615,876 um2 and SRAM 79,720 um2 give a band of 355.32 um, die 3,743.04 x 1,837.08 um (2.04:1), 6,876,262 um2, channels 20.16 um. 1.4: by the 55% rule (52% stays the least), cells 649,933 um2 and SRAM 79,720 um2 give a band of 351.54 um (93 rows), die 3,748.80 x 1,837.08 um (2.04:1), 6,886,866 um2, 1,134 um2 inside the goal; 94 rows would pass it, so the top has about 1,000 um2 of cells left at this rule; the sign-off's goals check has not run on this build | 1.3: top floorplan stage; top sign-off, goals. 1.4: top floorplan stage |
| top stages, slow corner | 0 or more | met after the final stage: placement met before repair; tree stage met after repair; global route -0.176 ns after repair, no overflow; detailed route 0 violations; ECO met every mode and corner in round 1; final stage kept boundary round 3 (views met, flat +0.144 ns slow setup, +0.051 ns fast hold, pin windows within 0.109 ns). 1.4 (d2f8b53): placement -0.226 ns after repair; tree stage -0.660 ns; global route -0.700 ns after repair, no overflow; detailed route 0 violations (4,479 s); ECO -0.276 ns extracted (10 endpoints, cancel_out into u_cancel_sum, round 3 kept; **missed**); final stage not finished | 1.3: runs/cll_top_build_1_3.rst. 1.4: runs/cll_build_1_4.rst, runs.csv |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS cll_top: 30 passed; not applicable: frozen, rebuilt, faults, record (levels passes on the carrier's report of this tree); func setup +0.080 ns slow, +0.841 typ, +1.104 fast; func hold +0.244 slow, +0.126 typ, +0.051 fast; shift setup +4.016 slow, hold +0.051 fast; TNS 0; DRC on every deck, LVS, routing, antenna, gate-level runs and electrical pass; 229.3 mW; IR 0.164% | 1.3: `signoff run --record -j 10` on this build |
| flat timing, insertion, skew, crossing skew, pin windows | 0 or more; 4.6 ns; 0.6 ns; 0.6 ns; 0.15 ns | met: flat timing PASS in every mode and corner (func slow setup +0.144 ns, hold +0.244 ns; func fast setup +1.009, hold +0.051 ns; shift slow setup +2.498, hold +0.244 ns; shift fast setup +4.850, hold +0.051 ns; TNS 0); insertion 4.137 ns slow (clk_half), 1.881 ns fast; skew within clk_dsp 0.411 ns, clk_half 0.475 ns and clk_qtr 0.415 ns slow (0.279 / 0.232 / 0.214 ns fast); crossing skew at most 0.495 ns slow (clk_dsp to clk_qtr, a carrier reset's stage flop into its loop filter) and 0.214 ns fast; carrier pin windows 0.011 to 0.109 ns slow, 0.012 to 0.073 ns fast; pins across the carriers spread at most 0.149 ns (clk_qtr in the boundary stage, 1.975 to 2.125 ns in `make clock-skew`) | 1.3: `make flat-timing`, `make clock-skew` on both sign-off runs of this build |
| scan chains, utilization, IR between the straps | every chain; 54% and 52%; 1.5% | PASS: every chain flushed through the routed netlists (top chains of 4,891 / 4,891 / 4,891 / 4,862 flops through the carriers, carrier 928 / 928 / 928 / 922); utilization PASS (carrier 54.2% at the floorplan, 59.6% final; top band 53.2% at the floorplan, 66.3% final); IR between the straps 0.0034% (worst u_carrier1 VSS), 0.266% in all with the carrier's 0.098% and the top's 0.164%, against 3.0% (PASS); four-state and SDC crossings PASS | 1.3: `make scan-sim`, `make utilization`, `make ir-straps`, `make four-state`, `make sdc-crossings` on this build |
| top coverage and mutants | 90%; 85% of 30, 70% of 20 | lines 100%, branches 99.59% (not taken: the search filter's saturation to -32768, an else of u_chan_seq and a branch of u_dac_sum); mutants 28 of 30 and 19 of 20 (survivors 7, 25 and 105). RTL: lines 100%, branches 99.73% (not taken: a dropped pivot of the solver, which only the search vectors reach, the same else of u_chan_seq and branch of u_dac_sum); mutants 29 of 30 and 18 of 20 (survivors 25, 96 and 105) | 1.3: top sign-off on this build. RTL: `signoff run --only lock,design,bench,mutants,coverage` on 6cc1b1f |

## Closed and open

Closed in this tree's RTL (release 1.4's with the search mends of d2f8b53; its layout status is under Status):

- A narrowband training one channel from closed carriers that keep the plant's values trains valid with L0 kept within the bounds on every carrier: the search uses no tone when the tones' single fits take 4/7 of the window's energy (datapath chapter, Narrowband test). test=narrow_adjacent, now in the sign-off, fails on release 1.4's RTL before the mend (K 129 to 140) and passes; `make model` checks one such training on each carrier and fails with the test off; in the model 64 of 96 such trainings missed without it and none with it (runs/cll_build_1_4.rst).
- Trainings on channels 0 to 3 keep their lag: both streams of the search pass `rnd(a + c, 1)` of the words either side, which takes the down-converter's mixing image near 12.8 MHz 11 dB further down (datapath chapter, Search low-pass). test=low_channels checks the lag and K in every training of a fixed sequence that applied a lag 2 off before the mend; `make model` checks ten such trainings and fails without the low-pass. It costs 24 clk_half cycles of retraining (32,729) and 490 cells of u_search in synthesis.

- Retrainings in turn that keep every trained value stay within 546 LSB, a lag within 1 and K within 3% one channel, 200 kHz and 1 MHz apart, with the closed carriers unlimited and within 3% afterwards (test=adjacent, test=spacing); a narrowband training with CANCEL[2] set 200 kHz from its neighbours trains valid with L0 kept (test=narrow_cancel); ten trainings on channels 0 to 3 stay within the bounds (test=low_channels). test=spacing and test=narrow_cancel fail on release 1.3's RTL; test=low_channels fails there only with `+trainings=160` (runs/faults_1_4.rst).
- The neighbour projection replaces the search filter in its write-back form (datapath chapter, Neighbour projection); with the search mends the top takes 41,686 cells against the bar of 42,000 (the first form, 44,653, was not laid out). `make model` checks retrainings in turn at the three spacings, the narrowband training and channels 0 to 3, and fails them with the projection off; `make model-study` compares the projection with release 1.2's search (model/projection_study.py) and measures narrowband trainings one channel apart on each carrier (model/narrowband_study.py).
- A SWITCH write that cancels a search at any step leaves the next queued search exact: the search unit's bench cancels a projected search at twelve steps with another carrier's search behind it and compares that search with the model word for word (four of the twelve mismatched before the solver's mend), and test=cancel_steps does it through the ports at nine steps (runs/cll_build_1_4.rst).
- test=switch_cancel runs as the host rule says, with CANCEL[2] set beside the closed carrier; its K readings are 127 to 129. With CANCEL[2] clear a training beside closed carriers is not held to the bounds at any spacing (interface, Channel switch).
- test=low_channels passes after test=resets and after test=modem: both left the bench's distinct flag set, which fed every carrier random words; the bench now clears it where it sets up the closed carriers, and the sign-off runs test=resets,low_channels.
- The search is compared with the model word for word on six cases and behind the twelve cancelled searches (`make search-vectors`, a step of `make ci`).

Closed for release 1.3 (its build, RTL of 48af6ca):

- Trainings beside closed carriers one channel apart that keep their own trained K, L and PHASE stay within 546 LSB, a lag within 1 and K within 3% (test=adjacent; runs/faults_1_3.rst). The search filter did not bound them at wider spacing.
- A filter on the captures in each carrier was built first and put the carrier's floorplan at 948.00 x 1,515.78 um, over its area goal; it is not kept (runs/faults_1_3.rst, runs.csv).
- CI: trials of .ci/run on clean clones with an empty HOME gave 13 passed and 0 failed, at 262d1ec in 1,399 s and at 142ddf8 in 1,386 s.

Closed for release 1.2 and still true: the interrupt level after a clearing write (test=regs), car_status[1] after a MODE write (test=fullscale), both halves of an export gated together (test=workload), the open carrier's whole residual from one loop sample (finding S4), the reset crossings at the control port, the modem FIFOs and the control release (`make probes`, runs/faults_1_2.rst), the carrier's fast hold on the rotation operands, and the specification's corrections of release 1.2.

Closed in release 1.1 and still true: single-cycle crossings among the DSP clocks (`make sdc-crossings`), collision findings C1 and C2, test_mode buffered at placement, the summers' carry-select rows with their equivalence proofs (`scripts/unit_equivalence.sh`), the top's boundary stage (pin windows, skew trims, hold pads), the bench's own summers and carriers, and `make signoff` running the carrier's sign-off beside the top's build.

Open:

- A narrowband training one channel from closed carriers that carry their own trained errors is not held to the bounds: with the tones dropped it takes the neighbours' residuals as its own signal, and over the 10.4 us window a residual 25 kHz away can't be told from a narrowband reference. A model probe with the neighbours one K step and 60 LSB off missed in 22 of 24 such trainings (18 of 24 without the narrowband test). No run of the bench trains a narrowband carrier in retrainings in turn.
- Longer runs of this RTL's bench binary still miss now and then: 160 trainings on channels 0 to 3 applied one lag 2 off (lag 14), and 200 retrainings in turn one channel apart wrote K beyond 3% five times (122 to 136) and one phase 657 LSB off. The model's re-scoring of 600 captures on channels 0 to 3 found no lag 2 off with the low-pass, and its retrainings in turn missed K in 13 of 300 on channels 200 to 300 before the mends (runs/cll_build_1_4.rst).
- test=cancel_steps runs carrier 0 on quiet words: on words within 900 its wideband signal 200 channels away put carrier 1's trainings at K 132 and at 594 LSB with a lag 2 off after two of the nine cancels, by reasoning a leak through the correlation window like the one that test=switch_cancel showed with CANCEL clear, since the search unit's bench shows the searches after such cancels exact.
- The tones fit a residual that holds still over the window; a neighbour whose channel signal moves within 10.4 us leaves what its tone does not fit, and no run here gives the neighbours moving references.
- The search is built for SEARCH_LAGS = 1 only.
- The layout of this RTL is unfinished. The carrier's layout of 604dc1c is this RTL's carrier and signs off (**SIGNOFF PASS cll_carrier: 29 passed**, recorded in runs/signoff.csv). The top of d2f8b53 routed clean (0 violations in iteration 8, 4,479 s) but misses setup at the slow corner after its ECO: 10 clk_dsp endpoints from the carriers' cancel_out into u_cancel_sum at -0.276 ns (extracted, round 3 of six kept; every other mode and corner met), which repair_timing could not improve after round 2. Its final stage stopped once in the boundary repair (RSZ-0074) and was running again with the boundary stage's fix when this tree's runs ended. The top's sign-off with `--record`, the goals, crossings and record checks on its final netlist and the own checks on this build are not run, so `make signoff` fails at the top (runs/cll_build_1_4.rst, Layout of the mended RTL). The earlier layout of 604dc1c's top (92 rows) stopped in detailed route at 15 violations.
- Release 1.3 is signed off and not made; it keeps the faults above. The integration notes' wall-time table gives release 1.1's release run.
- The divider's clear follows the reset synchronizer's output from e1 to e5, so a pin that falls again within about five clk_dsp cycles of its release can reach the divider counter between edges (plan, Divider). Release 1.1 had the same window.
- Metastable orderings at the reset synchronizers of release 1.2 are argued, not simulated: the FIFO write side's clear against the read side's reset synchronizer, dsp_alive against ack_seen, and late-settling first stages at the interrupt and acknowledge. Only the control release has a probe that forces the early and late outcomes.
- Carrier mutant survivors 6, 9 and 108 (registers never reset) and 98 (numbers of release 1.4's carrier sign-off; cancel_out's Q beat load condition stuck at 1, which changes cancel_out only in the one clk_dsp cycle before the next I beat of a sample whose gate changed, a cycle that the top's exports sum does not take), by reasoning from the RTL. On this tree's RTL the top's mutation run leaves survivors 25 (the clk_half gate not held open during the divider's clear), 96 (u_search.write_count never reset, which every search clears at its start before it is read, so the mutant is equivalent by reasoning) and 105 (u_carrier1.search_write_port never reset, a carrier port register of the kind of the carrier's survivors).
- Finding P1 (minor, the listed miss +release_early), collision findings C3 and C4 (described, no run).
- The cancellation's in-band error on modulated carriers under the PA was not measured; the bench has no PA model. No abstract or timing model of cll_top itself is written.
- The top bench's twelve runs take 249 s in all on this RTL (6 to 45 s each, test=fullscale,spacing the longest), over the 40 s that sign-off notes as slow for the gate-level runs and mutants.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the Debian packages that it uses and fails on a missing tool.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, in two lines side by side: model check, specification build, `signoff --only lock,design,bench,mutants,coverage` on the top and `lock,design,bench,coverage` on the carrier, four-state simulation, timing probes and the search vectors; beside them the carrier flow through placement with the floorplan and scan check, the top's synthesis, the SDC crossing check on both levels and flat (`make sdc-crossings`), and early sign-off on both levels; each step's log in build/ci |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each level, the hand-off views, then the own checks (scan shift, four-state, utilization, flat timing, clock skew, IR between straps) |
| `make carrier-final`, `make top-final` | flow to the final database and GDS; a stage is redone when its inputs' content changes |
| `make carrier-abstract` | LEF and Liberty views of the carrier, one corner per session (from the final database; CI asks for the placed one), with antenna areas added to the LEF's pins |
| `make views` | hand-off views of both levels in build/views (GDS, netlists, SPEF per corner, carrier LEF and Liberty, SDC per mode, carrier pin order) with a manifest |
| `make model`, `make tables` | bit-exact model self-check, the residual split's adjacent-carrier cases included; regenerates the ROM tables and `tests/cases/model_*` |
| `make model-study` | the earlier cancellation schemes against the adjacent-carrier bounds (`--study`, reports only), the neighbour cancellation study and the neighbour projection study |
| `make search-vectors` | the lag search, its CORDIC and gain estimate against the model's search vectors in Icarus, six cases with and without the neighbour projection |
| `make sdc-crossings`, `make probes`, `make four-state`, `make scan-sim`, `make utilization`, `make flat-timing`, `make clock-skew`, `make ir-straps` | the own checks, one at a time |

The bench's test=adjacent, test=spacing and test=low_channels take `+trainings=N` for longer runs outside the sign-off, which runs eight, eight per plan and ten; test=low_channels takes `+seed=N` for another sequence.

`build/` holds every result and is not committed. Flow stages run on 4 threads; the carrier's route and ECO run on 8 and the top's route, ECO and final stage on 12, each pinned so that runs repeat.
