source [file join [file dirname [info script]] open_level.tcl]

# One corner per session: with several loaded, every view takes the slow clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place"}]
set libraries [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib] \
    typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]]
foreach library [dict get $libraries $corner] {
    read_liberty $library
}
read_db $build_dir/$stage.odb
source $platform_dir/setRC.tcl
set ::timing_view 1
set built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
set ::clock_tree_built $built
read_sdc $project_dir/flow/$level.func.sdc

# PARASITICS
# A routed database is extracted with the platform's rules; before routing, wires are estimated and
# the clocks carry the delay that the insertion budget gives the carrier's tree.
if {[string match 6_* $stage]} {
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $build_dir/${stage}_$corner.spef
    read_spef $build_dir/${stage}_$corner.spef
} else {
    if {!$built} {
        set_clock_latency $planned_carrier_tree [all_clocks]
    }
    estimate_parasitics -placement
}

file mkdir $abstract_dir

# CLOCK TREE DELAY
# The top sets its own registers later than each carrier pin by the mean late arrival, and checks
# its crossings against the earliest and the latest. Pin properties do not update the timer, and
# the SDC's port budgets were timed before the parasitics were read, so the timer is updated first.
# The clock ports have no driving cell here, as the top times its own driver into each pin's load.
# The carrier's sign-off drives them with sg13g2_buf_4, which puts about 0.2 ns more on clk_half,
# whose pin carries 0.12 pF.
if {$built} {
    sta::worst_slack_cmd max
    set out [open $abstract_dir/${level}_clock_$corner.txt w]
    foreach clock {clk_dsp clk_half clk_qtr} {
        set times [lmap pin [get_pins [all_registers -clock [get_clocks $clock] -clock_pins]] {
            get_property $pin arrival_max_rise
        }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $out [format "%s %.4f %.4f %.4f" $clock $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        puts [format "carrier tree %s %s: mean %.4f min %.4f max %.4f over %d pins" $clock $corner $mean \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
    }
    close $out
}
write_timing_model -library_name ${level}_$corner -cell_name $level $abstract_dir/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
}
