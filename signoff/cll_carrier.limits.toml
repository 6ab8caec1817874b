kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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
name = ["*"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Outline by the floorplan rule on the design with the neighbour cancellation: cells and SRAMs at 54%,
# 1.6:1, with its margins, 909.60 x 1,451.52 um = 1,320,303 um2, and 3% for the retiming of the
# paths among clk_dsp, clk_half and clk_qtr that the specification times single-cycle.
[[goal]]
figure = "die_area_um2"
max = 1360000
