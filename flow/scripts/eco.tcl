source [file join [file dirname [info script]] open_level.tcl]
source [file join [file dirname [info script]] mend_hold.tcl]
source [file join [file dirname [info script]] antennas.tcl]
set ::clock_tree_built 1
open_stage $build_dir/5_route.odb

set block [ord::get_db_block]
set top_layer [expr {$level eq "cll_top" ? "TopMetal1" : "Metal5"}]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
# The same layer shares as the route stage, per level.
if {$level eq "cll_top"} {
    set_global_routing_layer_adjustment Metal2 0.5
    set_global_routing_layer_adjustment Metal3 0.25
    set_global_routing_layer_adjustment Metal4-$top_layer 0.05
} else {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-$top_layer 0.15
}

# HOLD ECO
# The delay cells that the extracted timing asked for go in front of their pins; only their nets
# lose their wires and are routed again.
set mends {}
set list [open $build_dir/reports/eco_hold.txt]
while {[gets $list line] >= 0} {
    lappend mends $line
}
close $list

# What each net connects to, and where: a net whose pins, cells or cell positions changed loses its
# wire and is routed again.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend pins [list [$inst getName] [[$pin getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# SETUP ECO (top)
# The top's setup and recovery misses at the extracted slow corner (the carriers' tx_data across the
# die into the pair sums, the reset release into the search) are repaired on the extracted wires of
# the previous session. Cells that were there before stay locked while the new and resized ones are
# legalized.
if {$level eq "cll_top"} {
    read_spef -corner slow $build_dir/5_route.spef
    read_spef -corner fast $build_dir/5_route.spef
    report_worst_slack -max -digits 3
    set before [net_signatures]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental

    # A carrier output drives its top wire through the carrier's Liberty drive: u_carrier2's
    # tx_data[0] drove 0.245 pF over about 800 um with a 1.55 ns edge, 3.04 ns after its clock pin.
    # Every carrier output whose loads lie more than 300 um away gets a buffer beside its pin.
    set dbu [$block getDbUnitsPerMicron]
    set port_buffers 0
    foreach carrier [$block getInsts] {
        if {[[$carrier getMaster] getName] ne "cll_carrier"} continue
        foreach pin [$carrier getITerms] {
            set net [$pin getNet]
            if {![$pin isOutputSignal] || $net eq "NULL"} continue
            set box [$pin getBBox]
            set reach 0
            foreach load [$net getITerms] {
                if {$load eq $pin} continue
                set other [$load getBBox]
                set reach [expr {max($reach, abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin]))}]
            }
            if {$reach <= 300 * $dbu} continue
            set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu + 12.0}]]
            insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -location $location \
                -buffer_name carrier_port_buffer -net_name carrier_port_net
            incr port_buffers
        }
    }
    puts "carrier output buffers: $port_buffers"
    report_worst_slack -max -digits 3

    # Sizing only: rebuffering on the routed database fails to build its trees from the global routes
    # (RSZ-0074).
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap -skip_buffering -skip_gate_cloning
    report_worst_slack -max -digits 3

    # USEFUL SKEW
    # A register that still misses setup at its D pin gets its clock later by sg13g2_buf_8 stages
    # (about 0.09 ns each at the slow corner) in front of its clock pin, where the paths that it
    # launches and the hold at its D pin can give that time.
    # Path objects do not survive an edit, so the endpoints are taken by name first.
    set skew_stages 0
    set misses [lmap path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max 0.0] {get_full_name [$path pin]}]
    foreach name $misses {
        set pin [get_pins $name]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
        if {[llength $clock_pin] != 1 || [[sta::sta_to_db_inst $cell] getMaster] eq "NULL"
            || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        set need [expr {0.05 - [get_property $pin slack_max]}]
        set stages [expr {int(ceil($need / 0.09))}]
        set launched [find_timing_paths -path_delay max -from $cell -group_path_count 1]
        set out_slack [expr {[llength $launched] ? [get_property [lindex $launched 0] slack] : 1.0}]
        set hold [get_property $pin slack_min]
        if {$out_slack < $need + 0.1 || $hold < 0.06 * $stages + 0.05} {
            puts [format "useful skew: %s needs %.3f ns, its paths give %.3f and its hold %.3f, left" \
                [get_full_name $pin] $need $out_slack $hold]
            continue
        }
        set location [lmap value [[sta::sta_to_db_inst $cell] getLocation] {expr {double($value) / $dbu}}]
        for {set index 0} {$index < $stages} {incr index} {
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $clock_pin -location $location -buffer_name skew_pad
            incr skew_stages
        }
    }
    puts "useful skew: $skew_stages clock stages"
    report_worst_slack -max -digits 3
    apply_hold_mends $mends
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set after [net_signatures]
    set rerouted 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    puts "setup and hold ECO: $rerouted nets to route again"
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
    repair_routed_antennas $build_dir/reports/eco_antenna.rpt $build_dir/reports/eco_drc.rpt
} elseif {[llength $mends]} {
    global_route -start_incremental
    apply_hold_mends $mends
    remove_fillers
    detailed_placement
    foreach inst [$block getInsts] {
        if {![string match hold_mend* [$inst getName]]} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
    repair_routed_antennas $build_dir/reports/eco_antenna.rpt $build_dir/reports/eco_drc.rpt
}

save_stage 5_eco
