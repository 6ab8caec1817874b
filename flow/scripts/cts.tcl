source [file join [file dirname [info script]] open_level.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] mend_hold.tcl]
open_stage $build_dir/3_place.odb

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# CLOCK TREES
# Liberty limits every net to a fanout of 8, clock nets too, so leaf clusters hold 8 sinks at most.
repair_clock_inverters

# CARRIER CLOCK BRANCHES
# Each divider gate drives the four carriers' pins through a branch of its own, so that the top's
# registers can be set later than the carriers' pins by the carriers' own tree. The tree builder's
# own allowance for a block's insertion delay is turned off: on this top it put up to 6 ns in front
# of the registers.
set tree_options {-distance_between_buffers 100 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}}
# insert_buffer takes its location in microns, odb gives database units.
proc gate_microns {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
}
if {$level eq "cll_top"} {
    set carriers [get_cells -filter "ref_name == cll_carrier" *]
    foreach name {dsp half qtr} {
        set pins [get_pins -of_objects $carriers -filter "lib_pin_name == clk_$name"]
        set gate [sta::sta_to_db_inst [get_cells -of_objects [gate_output u_gate_$name]]]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location [gate_microns $gate] \
            -buffer_name carrier_clock_$name -net_name carrier_clk_$name]
        dict set branch_nets carrier_$name [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]

        # The registers get a root buffer of their own too, or the tree builder hangs the carrier
        # branch from a leaf of theirs.
        set gate_net [get_nets -of_objects [gate_output u_gate_$name]]
        set loads [lmap pin [get_pins -of_objects $gate_net -filter "direction == input"] {
            expr {[string match carrier_clock_$name* [get_full_name [get_cells -of_objects $pin]]] ? [continue] : $pin}
        }]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -location [gate_microns $gate] \
            -buffer_name register_clock_$name -net_name register_clk_$name]
        dict set branch_nets register_$name [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
    }
    detailed_placement
    # The tree builder takes a net driven by one of its own buffer types as built, so the branch
    # roots are of another type, and the branch nets and the clocks behind the scan muxes are named. The top's trees span 3 mm, and a buffer every
    # 100 um put 3.5 ns into them.
    set tree_nets [lmap net [dict values $branch_nets] {$net getName}]
    foreach mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1"] {
        if {[string match "*clock_mux*" [get_full_name $mux]]} {
            lappend tree_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]]
        }
    }
    lappend tree_nets clk_dsp
    puts "clock tree nets: $tree_nets"
    set tree_options [list -no_insertion_delay -distance_between_buffers 200 \
        -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -clk_nets $tree_nets]
}

clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -repair_clock_nets {*}$tree_options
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

set dsp_clocks {clk_dsp clk_half clk_qtr}
set balance_cells 0
if {$level eq "cll_carrier"} {
    set arrivals [mean_arrivals $dsp_clocks]
    puts "mean arrival before balance: $arrivals"
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    foreach clock $dsp_clocks {
        for {set round 0} {$round < 20} {incr round} {
            set gap [expr {$latest - [dict get [mean_arrivals [list $clock]] $clock]}]
            if {$gap < 0.06} break
            insert_buffer -buffer_cell sg13g2_buf_4 -net [root_net $clock] -buffer_name tree_balance
            incr balance_cells
            estimate_parasitics -placement
        }
    }
    puts "mean arrival after balance: [mean_arrivals $dsp_clocks]"
} else {
    source $project_dir/flow/scripts/top/balance.tcl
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
remove_buffer_chains
estimate_parasitics -placement
# One call stops at its first pass without progress (RSZ-0064), while the next one goes on.
for {set round 0} {$round < 4} {incr round} {
    if {[sta::worst_slack_cmd min] >= 0.0} break
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 40 -max_passes 20
}
apply_hold_mends [macro_inputs_on_delay_cells]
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
