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

if {[llength $mends]} {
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
