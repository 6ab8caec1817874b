# Odihamo-CLL

Odihamo-CLL is the four-carrier Cartesian-loop transmit linearizer of a DMR/TETRA radio front-end ASIC, one per transmit path. Each carrier partition (cll_carrier, placed four times) interpolates its reference from 2.7 to 43.2 MS/s, down-converts the 12-bit ADC feedback with its own NCO, closes a proportional-integral loop at 43.2 MS/s and up-converts to real IF at 172.8 MS/s. The top (cll_top) holds the modem FIFOs, the control port, the register bank, the channel table, the phase search with its CORDIC, and the four-carrier summer into the 14-bit DAC. The block is built in IHP SG13G2 from SystemVerilog for 172.8 MHz at the slow corner (1.08 V, 125 C).

![Routed top: the band of top logic above the four carriers](runs/cll_top_final.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst), the bit-exact datapath in [doc/datapath.rst](doc/datapath.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. Both levels are routed to GDS and have been through the full `signoff run`: the carrier is SIGNOFF OPEN with only the listed bench misses open, and the top's full run ended SIGNOFF FAIL with 20 checks passing: slack, clocks, electrical, constrained and exceptions failed, and bench, coverage, mutants, gatesim and levels were open. Its failing items then went on signoff/pending with their figures, and a run of those five checks alone (`--only slack,clocks,electrical,constrained,exceptions`) shows each of them OPEN on that list. Figures come from commit 551d799 (flow) unless a row says otherwise: the carrier and the top from `signoff run signoff/cll_carrier.toml --record` and `signoff run signoff/cll_top.toml --record` on the build of that commit (runs/signoff.csv, runs/cll_top_signoff_1.rst), the own checks from `make utilization`, `make scan-sim`, `make flat-timing`, `make clock-skew` and `make ir-straps` (scripts of commit 2d54275) on those runs, and the bench from `signoff run --only lock,design,bench` at c6e8ed3 (the RTL has not changed since d2f4f72). The top was then rebuilt from synthesis at commit 52320b6 (SDC bounds on the scan links, channel supply pairs in the grid stage, the ECO on sign-off's parasitics) on the same carrier views, and its slack, electrical and clock rows come from `signoff run signoff/cll_top.toml --only slack,electrical,clocks` on that build (runs/cll_top_eco_1.rst). The full sign-off has not been run on it.

RTL freeze: the RTL of commit d2f4f72 (2026-12-24) is frozen. From here an RTL change needs a reason from a report, a review finding or a failing test.

| target | limit | measured | run |
|---|---|---|---|
| loop latency, ADC capture to DAC launch, impulse-response peak, worst phase | at most 40 clk_dsp cycles | 33 | bench run test=workload |
| search time per lag, (retrain_cycles - 128) x SEARCH_LAGS / 64 | at most 512 clk_half cycles | 510.6 (retrain_cycles 32,807, SEARCH_LAGS 1) | bench run test=workload |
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
| top setup slack, func, slow | 0 or more | not met: -1.234 ns, 8 of 7,608 endpoints, u_carrier3 tx_data[3] into the u_dac_sum pair sums (clk_dsp) | signoff --only slack at 52320b6 |
| top hold slack, func, fast | 0 or more | met: +0.066 ns | signoff --only slack at 52320b6 |
| top hold, shift, and output hold, shift | 0 or more | met: +0.023 ns (scan_out[0], fast) | signoff --only slack at 52320b6 |
| top slew, capacitance, fanout | Liberty limits | slew met; not met: 6 pins over 300 fF at the slow corner (worst 319 fF), the clk_cfg tree's root at fanout 16 | signoff --only electrical at 52320b6 |
| flat timing across the levels, every mode and corner | 0 or more | not met. func slow: setup -0.561 ns (clk_half, 50 endpoints), -0.202 ns (clk_dsp, 7), -0.027 ns (recovery, 1); func fast: hold -0.031 ns (1); shift: hold -0.408 ns slow, -0.256 ns fast; every other group met | make flat-timing |
| insertion delay, pin to any flop or SRAM, flat | 4.6 ns | met: at most 4.462 ns slow (clk_half), 1.865 ns fast | make clock-skew |
| skew within each clock, flat | 0.6 ns | met: 0.574 ns (clk_dsp), 0.467 ns (clk_half), 0.500 ns (clk_qtr) slow; 0.240 ns or less fast | make clock-skew |
| skew at the clk_dsp/clk_half/clk_qtr crossing flops, flat | 0.6 ns | not met: 0.658 ns slow from u_carrier_reset0 into u_carrier0 (clk_dsp to clk_qtr), 0.594 ns clk_dsp to clk_half; 0.199 ns or less fast | make clock-skew |
| each carrier's three clock pins | within 0.15 ns | not met: 0.197 to 0.396 ns slow (clk_half pins late), 0.111 to 0.195 ns fast | make clock-skew |
| DRC, LVS, antenna, routing | clean | carrier: 0 DRC, LVS pass, 0 antenna, 0 router violations; top: 0 DRC (the kit's deck, density not checked, 1,800 s), LVS pass, 0 antenna (the carriers' inputs unchecked for want of antenna areas in their LEF; diodes stand beside them), 0 router violations | sign-off, drc, lvs, antenna, routing |
| static IR drop | 1.5% per level, 3% with both | carrier 0.12%, top 0.153%; along the carriers' TopMetal1 pins between the top's straps 0.003%, 0.278% in all | sign-off, ir; make ir-straps |
| power at the workload | | carrier 31.9 mW; top 162.8 mW, of which the four carriers count 31.87 mW each from the carrier's run | sign-off, power |
| scan chains flushed through the routed netlists | every chain | carrier 501/501/501/499 and top 894/894/894/888 flops: PASS | make scan-sim |
| coverage, lines and branches | 90% | not measured by sign-off while two runs fail; 99.84% / 99.14% (top) and 100% (carrier) on a copy whose two failing runs only print | see signoff/pending |

## Closed and open

Closed:

- Specification, bit-exact model (`make model`), design review table, full RTL of both levels with all nine SRAMs, frozen at d2f4f72.
- Review cases: a normalized lag score, a training-validity test with retry that keeps the table entry on a silent reference, a channel table and divider that a DSP reset can't corrupt, and a control port whose held access a control reset can't change (runs test=silent_switch, test=table_reset, test=cfg_reset).
- Testbench: 12 runs, 10 passing; the two listed misses are below. Timing probes of the channel-table SRAM inputs and the divider gate enables run outside the sign-off bench (`make probes`), because they reach inside the design.
- Carrier: synthesis, scan, floorplan, power grid, placement, clock tree with balanced DSP trees, routing, hold ECO on the extracted database, GDS and views (LEF, Liberty per corner, each written in its own session). Full sign-off is OPEN only on the listed bench misses.
- Top: synthesis on the routed carrier's views, scan, floorplan, grid with a VDD and VSS TopMetal1 pair in every channel (each net checked connected in the grid stage), placement, a clock tree whose six branches (carriers' pins and top registers, per DSP clock) are padded where they branch (runs/cll_top_cts_2.rst), global routing without overflow after the channel table moved to the band's west end (review finding L1, runs/cll_top_route_1.rst and runs/cll_top_route_2.rst), detailed routing, an ECO in rounds that extracts and times the route as sign-off does (each mode and corner in a session of its own, the flow's worst paths within 1 ps of sign-off's) and repairs slew, capacitance, setup and hold in both modes, GDS, and the full sign-off run on the build of 551d799 (runs/cll_top_signoff_1.rst); the rebuild at 52320b6 went through slack, electrical, clocks, constrained, exceptions and grid only (runs/cll_top_eco_1.rst).
- Own checks that ran on both routed levels: scan-shift simulation, utilization, flat timing in both modes at both corners, clock skew and insertion, IR between the top's straps; the four-state simulation of the top's RTL. Each was seen to fail on a bad input (runs/own_checks_bad_input.rst, runs/check_floorplan_bad_input.rst).
- CI runs coverage (open in signoff/pending), the four-state simulation and the timing probes as well. A clean clone of 2d54275 ran `.ci/run` with an empty HOME: 11 steps passed, 0 failed.

Open:

- Carriers closer than 128 channels (3.2 MHz) do not settle, and a training beside a closed neighbour one channel away writes back a phase 14 to 20 degrees off (test=adjacent fails). The fix that the specification sets, taking the other carriers out of each loop's error and capture, is not built.
- On a narrowband reference the lag search's j* scatters (test=envelope_lag fails). The normalized score stopped the run-away towards j = 31, but a constant-phase reference carries no lag.
- While those two runs fail, sign-off can't measure coverage or mutants, and gatesim repeats the two misses on the netlists (signoff/pending).
- Top setup at sign-off: -1.234 ns at eight u_dac_sum pair-sum registers from u_carrier3 tx_data[3]. The rebuilt placement spread the pair-sum adder across the band, and the ECO only sizes cells (rebuffering on the routed database stops with RSZ-0074); useful skew there would break hold. Six wire buffers from the ECO's repair_design are up to 19 fF over 300 fF, and the clk_cfg tree's root drives 16 (signoff/pending).
- Top clocks: each carrier's three clock pins arrive up to 0.396 ns apart against the 0.15 ns window, because the balancing step adds each clock's mean tree delay inside the carrier from the carrier's view session, where clk_half reads 1.151 ns against about 1.35 ns in the carrier's sign-off; the pins, not pin plus that delay, should be aligned. The shift mode's trees were not balanced (port skew 1.0 ns in shift), and ten far clock pins see a 0.30 ns edge at the typical corner.
- The carrier was not rerun at 52320b6. Its eco and final stages read eco.tcl, eco_find.tcl and final.tcl, whose carrier branches did not change, but their content stamps are now stale, so the next full build reruns them.
- The DSP reset synchronizer is two one-stage synchronizers in series, the first resetting the second asynchronously, so a late-resolving first stage reaches the second stage's reset pin (crossing entry of scheme other, taken on its reason and not verified by sign-off).
- `make signoff` has not been run end to end from a clean checkout. Every stage ran, stage by stage and cached by the content of its inputs; the top's floorplan to route ran in a second checkout of the same commit and its results were taken over with their content stamps.
- The stricter antenna deck for the wires across the carriers' edges (the kit's antenna rules counting only diodes) was not run; sign-off's antenna check passes but leaves the carriers' inputs unchecked.
- Cell counts are above the plan (carrier 26,112 against 17,000, top 33,725 against 14,000), both under the size bars. The search grew by about 5,800 cells with the lag-energy and validity logic.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the Debian packages that it uses and fails on a missing tool.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model check, specification build, `signoff --only lock,design,bench,mutants,coverage` on the top and `lock,design,bench,coverage` on the carrier, four-state simulation, timing probes, carrier flow through placement with the floorplan and scan check, early sign-off on both levels |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each level, then the own checks (scan shift, four-state, utilization, flat timing, clock skew, IR between straps) |
| `make carrier-final`, `make top-final` | flow to the final database and GDS; a stage is redone when its inputs' content changes |
| `make carrier-abstract` | LEF and Liberty views of the carrier, one corner per session (from the final database; CI asks for the placed one) |
| `make model`, `make tables` | bit-exact model self-check; regenerates the ROM tables and `tests/cases/model_*` |
| `make probes`, `make four-state`, `make scan-sim`, `make utilization`, `make flat-timing`, `make clock-skew`, `make ir-straps` | the own checks, one at a time |

`build/` holds every result and is not committed. Flow stages run on 4 threads and detailed routing and the ECO on 8, pinned so that runs repeat.
