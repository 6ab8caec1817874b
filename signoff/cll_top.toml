include = "signoff/cll_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cll_top/1_synth.v"
odb = "build/cll_top/6_final.odb"
gds = "build/cll_top/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "cll_carrier"
lef = "build/cll_carrier/views/cll_carrier.lef"
gds = "build/cll_carrier/6_final.gds"
lib = { slow = "build/cll_carrier/views/cll_carrier_slow.lib", typical = "build/cll_carrier/views/cll_carrier_typ.lib", fast = "build/cll_carrier/views/cll_carrier_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/cll_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cll_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis"
[[timing.port]]
name = ["clk_dsp", "clk_bb", "clk_cfg", "rst_dsp_n", "rst_bb_n", "rst_cfg_n", "test_mode", "scan_en"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["adc_data*", "bb_valid", "bb_iq*", "bb_carrier*", "cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["dac_data*", "adc_phase", "bb_ready", "cfg_ack", "cfg_rdata*", "cfg_irq"]
modes = ["func"]
load_ff = 55

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.579]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.051]
load_ff = 55

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 14.0]
driver = "sg13g2_buf_4"
load_ff = 55
