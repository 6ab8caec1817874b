kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 5.787
uncertainty_ns = [0.05, 0.174]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 11.574
uncertainty_ns = [0.05, 0.348]

[[timing.clock]]
name = ["clk_qtr"]
modes = ["func"]
period_ns = 23.148
uncertainty_ns = [0.05, 0.695]

[[timing.clock]]
name = ["clk_bb"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [0.0, 7.52]

[[timing.port]]
name = ["dac_data*", "adc_phase"]
modes = ["func"]
output_ns = [0.0, 3.76]

[[timing.port]]
name = ["bb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[goal]]
figure = "bench_loop_latency_cycles"
max = 40

[[goal]]
figure = "search_cycles_per_lag"
value = "(bench_retrain_cycles - 128) * bench_search_lags / 64"
max = 512

# Outline by the floorplan rule on the design with the neighbour cancellation: four carrier outlines,
# 20.16 um channels and a top logic band at 52%, 3,708.48 x 1,803.06 um = 6,686,612 um2, and 3% for
# the carrier's growth by that retiming.
[[goal]]
figure = "die_area_um2"
max = 6888000
