source [file join [file dirname [info script]] open_level.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
set ::clock_tree_built 1

# BOUNDARY REPAIR, TOP
# The top's boundary paths and carrier clock pins are repaired on flat timing first, in a session
# of its own with one corner loaded (top/boundary.tcl), which writes 5_boundary.odb.
if {$level eq "cll_top"} {
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
    set boundary_log $build_dir/logs/boundary.log
    if {[catch {exec openroad -no_init -no_splash -threads $threads -exit \
            [file join [file dirname [info script]] top boundary.tcl] >$boundary_log 2>@1} message]} {
        error "boundary repair failed ($boundary_log): $message"
    }
    if {![catch {exec grep -E {^\[ERROR|^\[WARNING STA-[0-9]+\] .* not found} $boundary_log} found]} {
        error "boundary repair reported errors ($boundary_log): $found"
    }
    open_stage $build_dir/5_boundary.odb
} else {
    open_stage $build_dir/5_eco.odb
}

# FINAL DATABASE AND NETLIST
# Everything is written before extraction, which drops the router's patches.
global_connect
check_placement -verbose
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v

# EXTRACTED TIMING
# The top is timed as sign-off times it, one mode and corner a session.
if {$level eq "cll_top"} {
    source [file join [file dirname [info script]] corner_sessions.tcl]
    set log [open $build_dir/reports/final_corners.txt w]
    dict for {scene line} [time_corners $build_dir/6_final.odb $build_dir/reports/final] {
        puts $log "$scene $line"
        puts "$scene $line"
    }
    close $log
    exit
}
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef
report_level_timing $build_dir/reports/final slow
report_level_timing $build_dir/reports/final_fast fast
