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
