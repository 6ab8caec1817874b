# Odihamo-CLL

Odihamo-CLL is the four-carrier Cartesian-loop transmit linearizer of a DMR/TETRA radio front-end ASIC, one per transmit path. Each carrier partition (cll_carrier, placed four times) interpolates its reference from 2.7 to 43.2 MS/s, down-converts the 12-bit ADC feedback with its own NCO, closes a proportional-integral loop at 43.2 MS/s and up-converts to real IF at 172.8 MS/s. The top (cll_top) holds the modem FIFOs, the control port, the register bank, the channel table, the phase search with its CORDIC, and the four-carrier summer into the 14-bit DAC. The block is built in IHP SG13G2 from SystemVerilog for 172.8 MHz at the slow corner (1.08 V, 125 C).

![Top level after placement](runs/cll_top_place_7.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst), the bit-exact datapath in [doc/datapath.rst](doc/datapath.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

Figures come from commit b51ceaa: RTL and flow from 5c04651 (unchanged since), bench and mutation figures from `signoff run --only bench,mutants` at b51ceaa. Each figure names the run behind it.

The design is not signed off. Both levels are synthesized and placed at full size on their designed floorplans. Clock trees, routing, GDS and the full `signoff run` are not done yet, so no routed, extracted or sign-off figure exists.

| target | limit | measured | run |
|---|---|---|---|
| loop latency, ADC capture to DAC launch, impulse-response peak, worst phase | at most 40 clk_dsp cycles | 33 | bench run test=workload |
| search time per lag, (retrain_cycles - 128) x SEARCH_LAGS / 64 | at most 512 clk_half cycles | 510.1 (retrain_cycles 32,773, SEARCH_LAGS 1) | bench run test=workload |
| modem throughput per carrier | 2.7 MS/s | 2.700 MS/s on each carrier | bench run test=workload |
| carrier cells (synthesis, without ABC buffers) | planned 17,000 | 26,123 | flow, carrier synthesis |
| top cells (synthesis, without ABC buffers) | planned 14,000 | 22,747 | flow, top synthesis (placement 7) |
| carrier outline | about 1.6:1 | 771.36 x 1232.28 um (1.60:1) | runs/cll_carrier_place_7.rst |
| top outline | about 2:1 | 3155.52 x 1538.46 um (2.05:1), 20.16 um channels | runs/cll_top_place_7.rst |
| carrier utilization | 54% | 54% at floorplan, 56.1% placed with repair buffers | runs/cll_carrier_place_7.rst |
| top utilization (band) | 52% | 52% at floorplan, 59.3% placed | runs/cll_top_place_7.rst |
| carrier placed setup WNS, slow corner, ideal clocks (clk_dsp, clk_half, clk_qtr, recovery) | within 5% of each period for this stage | +0.041, +2.164, +0.050, +0.033 ns | runs/cll_carrier_place_7.rst |
| top placed setup WNS, slow corner, ideal clocks (clk_dsp, clk_half, clk_qtr, clk_bb, clk_cfg) | within 5% of each period for this stage | -0.249, +1.232, -0.227 (scan feed-through, flow only), +2.350, +8.699 ns (estimate on the placed carrier's views) | runs/cll_top_place_7.rst |
| skew within each clock and at the crossing flops | 0.6 ns | not measured: no clock tree yet | |
| insertion delay, pin to any flop or SRAM | 4.6 ns | not measured: no clock tree yet | |
| static IR drop | 1.5% per level, 3% in all | not measured | |
| setup and hold after routing, both modes and corners, DRC, LVS, antennas | signoff | not run | |


## Closed and open

Closed:

- Specification, bit-exact model (`make model`), design review table, and the full RTL of both levels at full size with all nine SRAMs.
- Testbench: eight runs pass on the RTL (sustained workload, channel switch, registers, resets, control-port reset, modem runs, full scale, switch cancel). The workload run measures the loop latency and retraining figures above.
- Constraints for `func` and `shift` at both levels, and the flow through placement on the designed floorplans. `signoff run --early` gives SIGNOFF PARTIAL (lock, sdc, constrained and exceptions pass) on the carrier's placed database and the top's synthesized netlist.
- `scripts/check_floorplan.tcl` holds the placed design to the floorplan and scan targets. It was seen to fail on a mis-rotated SRAM and on a moved reset register (runs/check_floorplan_bad_input.rst).

Open:

- Mutation bar over all modules: 25 of 30 caught (26 needed), listed in signoff/pending. The survivors are small errors in single carriers' feedback paths that the closed loop absorbs within the bench's tolerances, and the modem clock mux in test mode. The control-logic bar passes with 14 of 20.
- Cell counts are above the plan: the carrier by 54% (26,123 against 17,000) and the top by 62% (22,747 against 14,000), mostly in the multipliers of the reference interpolator, loop filter, up-converter, down-converter and search, and in the four FIFOs' flop storage. Both stay under the size bar of the sign-off limits. The estimate of about 82,000 cells for the block becomes about 127,000.
- Four carriers closer than 3.2 MHz (128 channels) do not settle with the default loop settings, because each loop sees the other carriers in its feedback. The specification states the minimum spacing. A channel filter in the feedback path would remove it and is not in this design.
- The lag search needs a wideband training reference. With a 25 kHz channel signal only the phase is meaningful.
- The top's clk_dsp path from u_carrier0's tx_data to the pair-sum register has -0.249 ns at placement (an estimate on the placed carrier's views). It is the likely first miss after the clock tree.
- Not done yet: coverage, clock trees, routing, GDS, hand-off views, full `signoff run`, flat timing, the skew and insertion script, the IR script, the scan-shift and four-state simulations, and RTL freeze.


## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the Debian packages that it uses and fails on a missing tool.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model check, specification build, `signoff --only lock,design,bench,mutants` on the top and `lock,design,bench` on the carrier, carrier flow through placement with the floorplan and scan check, early sign-off on both levels |
| `make model` | bit-exact model self-check (latency, settling, search) |
| `make tables` | regenerates `rtl/cll_sine_rom.sv`, `rtl/cll_ref_coeffs.sv` and `tests/cases/model_*` |
| `make carrier-place`, `make top-place` | flow from synthesis through placement; a stage is redone when its inputs' content changes |
| `make carrier-abstract` | LEF and Liberty views of the placed carrier, one corner per session |
| `make early` | `signoff run --early` on both levels |

`build/` holds every result and is not committed. Flow stages are run with 4 threads, so that they repeat exactly.
