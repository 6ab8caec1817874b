source [file join [file dirname [info script]] open_level.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] mend_hold.tcl]
set ::clock_tree_built 1

# The top's ECO finds its misses in sessions of its own, one mode and corner each (eco.tcl).
if {$level eq "cll_top"} {
    exit
}
open_stage $build_dir/5_route.odb

# EXTRACTED TIMING
# Hold at the fast corner reads worse on extracted wires than on the router's estimate, so the last
# misses are found here and mended in the next session: extraction drops the router's patches, so
# this session never writes the database.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef -corner slow $build_dir/5_route.spef
read_spef -corner fast $build_dir/5_route.spef
report_level_timing $build_dir/reports/eco_before slow
report_level_timing $build_dir/reports/eco_before_fast fast

set out [open $build_dir/reports/eco_hold.txt w]
foreach mend [concat [hold_mend_list 0.1] [macro_inputs_on_delay_cells]] {
    puts $out $mend
}
close $out
