# Odihamo-CLL

Odihamo-CLL is the four-carrier Cartesian-loop transmit linearizer of a DMR/TETRA radio front-end ASIC, one per transmit path. Each carrier partition (cll_carrier, placed four times) interpolates its reference from 2.7 to 43.2 MS/s, down-converts the 12-bit ADC feedback with its own NCO, closes a proportional-integral loop at 43.2 MS/s and up-converts to real IF at 172.8 MS/s. The top (cll_top) holds the modem FIFOs, the control port, the register bank, the channel table, the phase search with its CORDIC, and the four-carrier summer into the 14-bit DAC. The block is built in IHP SG13G2 from SystemVerilog for 172.8 MHz at the slow corner (1.08 V, 125 C).

![Routed top: the band of top logic above the four carriers](runs/cll_top_final.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst), the bit-exact datapath in [doc/datapath.rst](doc/datapath.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. Both levels are routed to GDS and have been through the full `signoff run`: the carrier is SIGNOFF OPEN with only the listed bench misses open, and the top's full run ended SIGNOFF FAIL with 20 checks passing: slack, clocks, electrical, constrained and exceptions failed, and bench, coverage, mutants, gatesim and levels were open. Its failing items then went on signoff/pending with their figures, and a run of those five checks alone (`--only slack,clocks,electrical,constrained,exceptions`) shows each of them OPEN on that list. Figures come from commit 551d799 (flow) unless a row says otherwise: the carrier and the top from `signoff run signoff/cll_carrier.toml --record` and `signoff run signoff/cll_top.toml --record` on the build of that commit (runs/signoff.csv, runs/cll_top_signoff_1.rst), the own checks from `make utilization`, `make scan-sim`, `make flat-timing`, `make clock-skew` and `make ir-straps` (scripts of commit 2d54275) on those runs, and the bench from `signoff run --only lock,design,bench` at c0121ba. The layout and every sign-off figure other than the bench's describe the RTL of d2f4f72.

RTL freeze: the RTL of commit d2f4f72 (2026-12-24) is frozen. From here an RTL change needs a reason from a report, a review finding or a failing test. Three late changes have been made since (Design review, Late changes; runs/cll_top_late_changes_1.rst): the search keeps the stored lag when its peak is not distinct, the search's products and score unit are pipelined for the clk_half setup miss, and the DSP reset synchronizer is one two-stage reset synchronizer. The top has not been synthesized or laid out again since.

| target | limit | measured | run |
|---|---|---|---|
| loop latency, ADC capture to DAC launch, impulse-response peak, worst phase | at most 40 clk_dsp cycles | 33, and 33 on each clk_half phase (testbench of 8f38611) | bench run test=workload |
| search time per lag, (retrain_cycles - 128) x SEARCH_LAGS / 64 | at most 512 clk_half cycles | 511.6 (retrain_cycles 32,871, SEARCH_LAGS 1; 510.6 before the late changes) | bench run test=workload (c0121ba) |
| modem throughput per carrier | 2.7 MS/s | 2.700 MS/s on each carrier | bench run test=workload |
| carrier cells (synthesis) | planned 17,000, bar 1.5 times the limits' 34,000 | 26,112 logic cells (27,328 with ties and buffers) | carrier sign-off, size |
| top cells (synthesis) | planned 14,000, bar 1.5 times the limits' 28,000 | 33,725 cells in the synthesized netlist, the carriers not counted | top sign-off, size |
| carrier outline | about 1.6:1 | 771.36 x 1232.28 um (1.60:1), core 761.76 x 1217.16 um | carrier sign-off, placement |
| top outline | about 2:1 | 3155.52 x 1583.82 um (1.99:1), band 336.42 um, 20.16 um channels, channel table at the band's west end | top sign-off, placement; runs/cll_top_route_2.rst |
| carrier utilization | 54% | 54.3% at floorplan; 59.1% routed (cells, SRAMs and repair buffers, fill excluded) | make utilization |
| top utilization (band) | 52% | 53.0% at floorplan; 63.9% routed | make utilization |
| carrier setup slack, func, slow and fast | 0 or more | +0.084 and +1.047 ns | carrier sign-off |
| carrier hold slack, func, slow and fast | 0 or more | +0.315 and +0.008 ns | carrier sign-off |
| carrier setup and hold slack, shift, slow / fast | 0 or more | setup +1.992 / +4.885 ns, hold +0.315 / +0.008 ns | carrier sign-off |
| carrier clock skew within each clock, insertion from its pins | 0.6 ns skew | 0.332 ns skew, 1.358 ns mean insertion (clk_dsp), the three means within 0.034 ns | carrier sign-off, clocks |
| top setup slack, func, slow | 0 or more | not met: -0.561 ns, 58 of 7,596 endpoints, inside u_search (clk_half), on the layout of d2f4f72's RTL; the late change cuts both failing u_search paths (standalone estimate of the worst register path 19.19 ns before, 10.25 ns after, at 11.574 ns), not yet laid out | top sign-off, slack; runs/cll_top_late_changes_1.rst |
| top hold slack, func, fast | 0 or more | not met: -0.031 ns at one endpoint | top sign-off, slack |
| top hold, shift, and output hold, shift | 0 or more | not met: hold -0.408 ns (2 scan links), output hold -0.365 ns (14 of 54 outputs) at the slow corner | top sign-off, slack |
| top slew, capacitance, fanout | Liberty limits | not met: 22 pins over the slew limit, 53 over 300 fF, the clk_cfg tree's root at fanout 16 | top sign-off, electrical |
| flat timing across the levels, every mode and corner | 0 or more | not met. func slow: setup -0.561 ns (clk_half, 50 endpoints), -0.202 ns (clk_dsp, 7), -0.027 ns (recovery, 1); func fast: hold -0.031 ns (1); shift: hold -0.408 ns slow, -0.256 ns fast; every other group met | make flat-timing |
| insertion delay, pin to any flop or SRAM, flat | 4.6 ns | met: at most 4.462 ns slow (clk_half), 1.865 ns fast | make clock-skew |
| skew within each clock, flat | 0.6 ns | met: 0.574 ns (clk_dsp), 0.467 ns (clk_half), 0.500 ns (clk_qtr) slow; 0.240 ns or less fast | make clock-skew |
| skew at the clk_dsp/clk_half/clk_qtr crossing flops, flat | 0.6 ns | not met: 0.658 ns slow from u_carrier_reset0 into u_carrier0 (clk_dsp to clk_qtr), 0.594 ns clk_dsp to clk_half; 0.199 ns or less fast (table per pair in the integration notes) | make clock-skew (script of e129819) |
| each carrier's three clock pins | within 0.15 ns | not met: 0.197 to 0.396 ns slow (clk_half pins late), 0.111 to 0.195 ns fast | make clock-skew |
| DRC, LVS, antenna, routing | clean | carrier: 0 DRC, LVS pass, 0 antenna, 0 router violations; top: 0 DRC (the kit's deck, density not checked, 1,800 s), LVS pass, 0 antenna (the carriers' inputs unchecked, because the top was built before the carrier's LEF carried antenna areas; diodes stand beside them), 0 router violations | sign-off, drc, lvs, antenna, routing |
| static IR drop | 1.5% per level, 3% with both | carrier 0.12%, top 0.153%; along the carriers' TopMetal1 pins between the top's straps 0.003%, 0.278% in all | sign-off, ir; make ir-straps |
| power at the workload | | carrier 31.9 mW; top 162.8 mW, of which the four carriers count 31.87 mW each from the carrier's run | sign-off, power |
| scan chains flushed through the routed netlists | every chain | carrier 501/501/501/499 and top 894/894/894/888 flops: PASS | make scan-sim |
| coverage, lines and branches | 90% | not measured by sign-off while test=adjacent fails; 99.84% / 99.15% (top) on a copy of b5933f5 without that run, 100% (carrier) before the late changes | see signoff/pending |
| mutants caught, all modules and control logic | 85% of 30, 70% of 20 | not measured by sign-off while test=adjacent fails; 27 of 30 and 18 of 20 on the same copy | see signoff/pending |

## Closed and open

Closed:

- Specification, bit-exact model (`make model`), design review table, full RTL of both levels with all nine SRAMs, frozen at d2f4f72.
- Review cases: a normalized lag score, a training-validity test with retry that keeps the table entry on a silent reference, a channel table and divider that a DSP reset can't corrupt, and a control port whose held access a control reset can't change (runs test=silent_switch, test=table_reset, test=cfg_reset).
- Testbench: 12 runs, 11 passing at c0121ba; the listed miss (test=adjacent) is below. test=envelope_lag passes since the late change that keeps the stored lag when the search's peak is not distinct (RESULT_c bit 30). Timing probes of the channel-table SRAM inputs and the divider gate enables, and a check of the divider's reset pattern, run outside the sign-off bench (`make probes`), because they reach inside the design.
- Carrier: synthesis, scan, floorplan, power grid, placement, clock tree with balanced DSP trees, routing, hold ECO on the extracted database, GDS and views (LEF, Liberty per corner, each written in its own session). Full sign-off is OPEN only on the listed bench misses.
- Top: synthesis on the routed carrier's views, scan, floorplan, grid, placement, a clock tree whose six branches (carriers' pins and top registers, per DSP clock) are padded where they branch (runs/cll_top_cts_2.rst), global routing without overflow after the channel table moved to the band's west end (review finding L1, runs/cll_top_route_1.rst and runs/cll_top_route_2.rst), detailed routing, a setup and hold ECO on the extracted route, VSS straps down the channels, GDS, and the full sign-off run (runs/cll_top_signoff_1.rst).
- Own checks that ran on both routed levels: scan-shift simulation, utilization, flat timing in both modes at both corners, clock skew and insertion, IR between the top's straps; the four-state simulation of the top's RTL. Each was seen to fail on a bad input (runs/own_checks_bad_input.rst, runs/check_floorplan_bad_input.rst).
- Hand-off views of both levels from the build of 551d799 (`make views`, build/views with a manifest, runs/crossing_skew_views_1.rst) and the integration notes, with the crossing skew per clock pair and the loop latency per clk_half phase.
- CI runs coverage (open in signoff/pending), the four-state simulation and the timing probes as well. A clean clone of 2d54275 ran `.ci/run` with an empty HOME: 11 steps passed, 0 failed.

Open:

- Carriers closer than 128 channels (3.2 MHz) do not settle, and a training beside a closed neighbour one channel away writes back a phase 14 to 20 degrees off (test=adjacent fails), because the RTL has no neighbour cancellation. Three schemes were worked through in the model (plan, chapter Carrier spacing). The third, a residual split, is specified bit-exactly as the design to build (datapath chapter, Neighbour cancellation): in the model it keeps four carriers within 2.1% from 25 kHz to 3.2 MHz spacing with and without a Rapp PA at 0.5 dB compression, tolerates K 10%, the lag 10 samples and PHASE 546 LSB off, and trains beside closed neighbours within 22 LSB. Figures from `python3 model/cancel_study.py` at commit d15ad24 (runs/cancel_study.rst). It is not built in the RTL.
- While test=adjacent fails, sign-off can't measure coverage or mutants, and gatesim repeats the miss on the netlists. The netlists also predate the late changes, so gatesim still shows the old test=envelope_lag miss until the top is synthesized again (signoff/pending).
- The late changes are not yet synthesized or laid out at the top: slack, crossings (the new reset entry), gatesim, coverage and mutants have not seen them. With SEARCH_LAGS = 2 the score unit would now end about 64 clk_half cycles beyond the retraining bound; the build value is 1.
- The peak test compares the best score with the lowest, not with the scores just outside the peak, so a wideband training with a low peak among large sidelobes still applies its lag unless it also fails the validity test.
- Top timing at sign-off: setup inside u_search at -0.561 ns, where the flow's own extraction read -0.087 ns, so the ECO repaired against too little; one functional hold miss; shift-mode hold and output hold, which the flow never times; slew, capacitance and one clock fanout over their limits (all in signoff/pending with their figures). The next ECO round works on sign-off's parasitics.
- Top SDC: the scan links between the asynchronous clocks have false paths where sign-off wants bounds, and one of them matches no path; changing the SDC reruns the top from its scan stage (signoff/pending).
- Top clocks: each carrier's three clock pins arrive up to 0.396 ns apart against the 0.15 ns window, because the balancing step adds each clock's mean tree delay inside the carrier from the carrier's view session, where clk_half reads 1.151 ns against about 1.35 ns in the carrier's sign-off; the pins, not pin plus that delay, should be aligned. The shift mode's trees were not balanced (port skew 1.0 ns in shift), and ten far clock pins see a 0.30 ns edge at the typical corner.
- The top's VSS straps in the channels are added at the final stage (flow/scripts/top/channel_straps.tcl); they belong in the grid stage at the next rebuild.
- `make signoff` has not been run end to end from a clean checkout. Every stage ran, stage by stage and cached by the content of its inputs; the top's floorplan to route ran in a second checkout of the same commit and its results were taken over with their content stamps.
- The stricter antenna deck for the wires across the carriers' edges (the kit's antenna rules counting only diodes) was not run. The carrier's LEF now gives its inputs their gate areas and its outputs their diffusion areas, and OpenROAD's check_antennas on the top's final DEF read with that LEF finds no violation, but sign-off's antenna check reads the top's database, whose carrier master predates those areas, so it counts the carriers' inputs only after the top is rebuilt from its scan stage.
- Cell counts are above the plan (carrier 26,112 against 17,000, top 33,725 against 14,000), both under the size bars. The search grew by about 5,800 cells with the lag-energy and validity logic, and the late changes add about 2,400 more in a standalone synthesis (12,357 to 14,801 cells).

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
