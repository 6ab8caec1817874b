source [file join [file dirname [info script]] open_level.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] mend_hold.tcl]
open_stage $build_dir/3_place.odb

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# CLOCK TREES
# Liberty limits every net to a fanout of 8, clock nets too, so leaf clusters hold 8 sinks at most.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE BALANCE
# The DSP clocks of one level must reach their registers together, since every crossing among them is
# timed single-cycle. The early trees get buffers at their root, about 0.12 ns each, until their mean
# arrival is within half a buffer (60 ps) of the latest tree's at the slow corner.
source /opt/signoff/sdc.tcl
proc mean_arrivals {clocks} {
    set arrivals {}
    foreach clock $clocks {
        dict set arrivals $clock [mean_clock_arrival $clock slow]
    }
    return $arrivals
}

proc root_net {clock} {
    set block [ord::get_db_block]
    set source [get_full_name [get_property [get_clocks $clock] sources]]
    set bterm [$block findBTerm $source]
    if {$bterm ne "NULL"} {
        return [[$bterm getNet] getName]
    }
    return [[[$block findITerm $source] getNet] getName]
}

set dsp_clocks [lmap clock [all_clocks] {
    set name [get_name $clock]
    expr {$name in {clk_dsp clk_half clk_qtr} ? $name : [continue]}
}]
set arrivals [mean_arrivals $dsp_clocks]
puts "mean arrival before balance: $arrivals"
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set balance_cells 0
foreach clock $dsp_clocks {
    for {set round 0} {$round < 20} {incr round} {
        set gap [expr {$latest - [dict get [mean_arrivals [list $clock]] $clock]}]
        if {$gap < 0.06} break
        set net [root_net $clock]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name tree_balance
        incr balance_cells
        estimate_parasitics -placement
    }
}
puts "tree balance buffers: $balance_cells"
puts "mean arrival after balance: [mean_arrivals $dsp_clocks]"
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
report_level_timing $build_dir/reports/cts_tree slow

# TIMING REPAIR
repair_timing -setup -repair_tns 100 -setup_margin 0.02
# One call stops at its first pass without progress (RSZ-0064), while the next one goes on.
for {set round 0} {$round < 4} {incr round} {
    if {[sta::worst_slack_cmd min] >= 0.0} break
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 40 -max_passes 20
}
for {set round 0} {$round < 3} {incr round} {
    set mends [hold_mend_list]
    if {![llength $mends]} break
    apply_hold_mends $mends
    estimate_parasitics -placement
}
detailed_placement
check_placement -verbose
global_connect
check_setup -verbose

save_stage 4_cts
estimate_parasitics -placement
report_level_timing $build_dir/reports/cts slow
report_level_timing $build_dir/reports/cts_fast fast
report_clock_skew
