include = "signoff/cll_carrier.limits.toml"
design = "designs/cll_carrier.json"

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
