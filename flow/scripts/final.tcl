source [file join [file dirname [info script]] open_level.tcl]
set ::clock_tree_built 1
open_stage $build_dir/5_route.odb

# FINAL DATABASE AND NETLIST
global_connect
check_placement -verbose
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
