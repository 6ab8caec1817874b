include = "signoff/cll_carrier.limits.toml"
design = "designs/cll_carrier.json"
# The three DSP clocks are one clk_dsp at the top, two of them pulse-swallowed, so they keep a fixed phase.
related_clocks = [["clk_dsp", "clk_half", "clk_qtr"]]

[files]
synth = "build/cll_carrier/1_synth.v"
odb = "build/cll_carrier/6_final.odb"
gds = "build/cll_carrier/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/cll_carrier.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cll_carrier.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis"
[[timing.port]]
name = ["clk_dsp", "clk_half", "clk_qtr", "test_mode", "scan_en"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["fb_data*", "srch_rd", "srch_wr", "srch_wdata*", "srch_ref_addr*", "srch_fb_addr*"]
modes = ["func"]
input_ns = [0.0, 6.944]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["ref_valid", "ref_iq*", "reg_wr", "reg_addr*", "reg_wdata*", "sum_clip", "cap_start", "cancel_en"]
modes = ["func"]
input_ns = [0.0, 13.889]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 1.736]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_in*", "cancel_in*"]
modes = ["func"]
input_ns = [0.0, 3.472]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["tx_data*", "cancel_out*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.051]
load_ff = 55

[[timing.port]]
name = ["srch_data*"]
modes = ["func"]
output_ns = [0.0, 8.102]
load_ff = 55

[[timing.port]]
name = ["car_status*", "cap_done"]
modes = ["func"]
output_ns = [0.0, 16.204]
load_ff = 55

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 14.0]
driver = "sg13g2_buf_4"
load_ff = 55

[[allow]]
what = "constant_output"
names = ["car_status[4]", "car_status[5]", "car_status[6]", "car_status[7]"]
reason = "reserved bits of the carrier status byte, which read as 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the carrier has no clock gate, clock mux or reset synchronizer for test_mode to switch; the pin keeps the carrier's test interface whole"
