source [file join [file dirname [info script]] open_level.tcl]
open_stage $build_dir/1_synth.v

# SYNTHESIS BUFFERS
# ABC's buffers come out here, so that sizing and placement start from the bare logic.
remove_buffers

# SCAN FLOPS
# On this kit scan_replace crashes once the power grid exists, so it runs on the bare netlist.
scan_replace

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
}
puts "scan flops: $scan_flops"

save_stage 2_1_scan
