# Odihamo-CLL

Odihamo-CLL is the four-carrier Cartesian-loop transmit linearizer of a DMR/TETRA radio front-end ASIC, one per transmit path. Each carrier partition (cll_carrier, placed four times) interpolates its reference from 2.7 to 43.2 MS/s, down-converts the 12-bit ADC feedback with its own NCO, closes a proportional-integral loop at 43.2 MS/s and up-converts to real IF at 172.8 MS/s. The top (cll_top) holds the modem FIFOs, the control port, the register bank, the channel table, the phase search with its CORDIC, and the four-carrier summer into the 14-bit DAC. The block is built in IHP SG13G2 from SystemVerilog for 172.8 MHz at the slow corner (1.08 V, 125 C).

![Routed carrier partition](runs/cll_carrier_final.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst), the bit-exact datapath in [doc/datapath.rst](doc/datapath.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. Figures below come from commit c6e8ed3 unless a row says otherwise: the carrier from `signoff run signoff/cll_carrier.toml --record` (build of that commit), the bench from `signoff run --only lock,design,bench`, and the top's clock tree from `make top-final` (runs/cll_top_cts_1.rst).

The carrier partition is routed and through the full sign-off: SIGNOFF OPEN, with 24 checks passing and only bench, coverage, mutants and gatesim open on two listed bench misses. The top is placed and has a clock tree, but its tree misses timing and its global routing did not converge in this pass, so the top has no GDS and no sign-off run yet.

RTL freeze: the RTL of commit d2f4f72 (2026-12-24) is frozen. From here an RTL change needs a reason from a report, a review finding or a failing test.

| target | limit | measured | run |
|---|---|---|---|
| loop latency, ADC capture to DAC launch, impulse-response peak, worst phase | at most 40 clk_dsp cycles | 33 | bench run test=workload |
| search time per lag, (retrain_cycles - 128) x SEARCH_LAGS / 64 | at most 512 clk_half cycles | 510.6 (retrain_cycles 32,807, SEARCH_LAGS 1) | bench run test=workload |
| modem throughput per carrier | 2.7 MS/s | 2.700 MS/s on each carrier | bench run test=workload |
| carrier cells (synthesis) | planned 17,000, bar 1.5 times the limits' 34,000 | 26,112 logic cells (27,328 with ties and buffers) | carrier sign-off, size |
| top cells (synthesis, without ABC buffers) | planned 14,000, bar 1.5 times the limits' 28,000 | about 30,900 | flow, top synthesis at c6e8ed3 |
| carrier outline | about 1.6:1 | 771.36 x 1232.28 um (1.60:1), core 761.76 x 1217.16 um | carrier sign-off, placement |
| top outline | about 2:1 | 3155.52 x 1583.82 um (1.99:1), band 336.42 um, 20.16 um channels | top floorplan at c6e8ed3 |
| carrier utilization | 54% | 54.3% at floorplan; 59.1% routed (cells, SRAMs and repair buffers, fill excluded) | scripts/utilization.tcl, carrier sign-off |
| top utilization (band) | 52% | band sized for 52% from the synthesized area; not measured at a final database | flow/scripts/top/floorplan.tcl at c6e8ed3 |
| carrier setup slack, func, slow and fast | 0 or more | +0.084 and +1.047 ns | carrier sign-off |
| carrier hold slack, func, slow and fast | 0 or more | +0.315 and +0.008 ns | carrier sign-off |
| carrier setup and hold slack, shift, slow / fast | 0 or more | setup +1.992 / +4.885 ns, hold +0.315 / +0.008 ns | carrier sign-off |
| carrier clock skew within each clock, insertion from its pins | 0.6 ns skew | 0.332 ns skew, 1.358 ns mean insertion (clk_dsp), the three means within 0.034 ns | carrier sign-off, clocks |
| carrier DRC, LVS, antenna, routing | clean | 0 DRC, LVS pass, 0 antenna, 0 router violations | carrier sign-off |
| carrier static IR drop | 1.5% per level | 0.12% | carrier sign-off, ir |
| carrier power at the workload | | 31.9 mW | carrier sign-off, power |
| top setup slack after the clock tree, slow | 0 or more | -4.098 ns (carrier reset registers), -2.613 ns recovery | runs/cll_top_cts_1.rst |
| insertion delay, pin to any flop or SRAM, flat | 4.6 ns | not met: top register means 3.9 to 4.0 ns, one register at 8.76 ns | runs/cll_top_cts_1.rst |
| skew at the clk_dsp/clk_half/clk_qtr crossing flops, flat | 0.6 ns | not measured: needs the routed top (scripts/clock_skew.tcl) | |
| flat timing across the levels | 0 or more | not run: needs the routed top (scripts/flat_timing.tcl) | |
| IR drop between the top's straps | 3% with both levels | not run: needs the routed top (scripts/ir_straps.py) | |
| coverage, lines and branches | 90% | not measured by sign-off while two runs fail; 99.84% / 99.14% (top) and 100% (carrier) on a copy whose two failing runs only print | see signoff/pending |

## Closed and open

Closed:

- Specification, bit-exact model (`make model`), design review table, full RTL of both levels with all nine SRAMs, frozen at d2f4f72.
- Review cases: a normalized lag score, a training-validity test with retry that keeps the table entry on a silent reference, a channel table and divider that a DSP reset can't corrupt, and a control port whose held access a control reset can't change (runs test=silent_switch, test=table_reset, test=cfg_reset).
- Testbench: 12 runs, 10 passing; the two listed misses are below. Timing probes of the channel-table SRAM inputs and the divider gate enables run outside the sign-off bench (`make probes`), because they reach inside the design.
- Carrier: synthesis, scan, floorplan, power grid, placement, clock tree with balanced DSP trees, routing, hold ECO on the extracted database, GDS and views (LEF, Liberty per corner, each written in its own session). Full sign-off is OPEN only on the listed bench misses.
- Own checks that ran: four-state simulation of the top's RTL (`make four-state`, PASS), scan-shift simulation of the carrier's final netlist (PASS on all four chains), floorplan check in CI. Each own check was seen to fail on a bad input (runs/own_checks_bad_input.rst, runs/check_floorplan_bad_input.rst).
- CI runs coverage (open in signoff/pending), the four-state simulation and the timing probes as well.

Open:

- Carriers closer than 128 channels (3.2 MHz) do not settle, and a training beside a closed neighbour one channel away writes back a phase 14 to 20 degrees off (test=adjacent fails). The fix that the specification sets, taking the other carriers out of each loop's error and capture, is not built.
- On a narrowband reference the lag search's j* scatters (test=envelope_lag fails). The normalized score stopped the run-away towards j = 31, but a constant-phase reference carries no lag.
- While those two runs fail, sign-off can't measure coverage or mutants, and gatesim repeats the two misses on the netlists (signoff/pending).
- Top clock tree: the register branch under clk_dsp reaches one register at 8.76 ns and the divider and reset-release registers sit behind the balancing delay, so setup misses by up to 4.1 ns and recovery by 2.6 ns (runs/cll_top_cts_1.rst, with the next steps).
- Top routing, GDS, sign-off, flat timing, crossing skew and insertion, the IR drop between the top's straps, the top's scan-shift simulation and utilization at the final database are not done.
- The top's placement-stage power-grid check reports the band's VSS grid as unconnected although its TopMetal2 stripes are the VSS pins with vias to every rail; it is kept as a report at the top (the carrier keeps it as a stop), and sign-off's grid check will judge.
- Cell counts are above the plan (carrier 26,112 against 17,000, top about 30,900 against 14,000), both under the size bars. The search grew by about 5,800 cells with the lag-energy and validity logic.
- The IR split of 1.5% per level leaves no room for the drop along the carriers' pins unless each level stays below its share; the carrier measures 0.12%.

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
