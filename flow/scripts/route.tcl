source [file join [file dirname [info script]] open_level.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] antennas.tcl]
set ::clock_tree_built 1
open_stage $build_dir/4_cts.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTING LAYERS
# Carrier signals stay on Metal1 to Metal5 under its TopMetal1 grid; the top may use TopMetal1.
set top_layer [expr {$level eq "cll_top" ? "TopMetal1" : "Metal5"}]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer

# Metal2 carries most pin access, so it gets the largest share held back; this roughly halves
# detailed routing against one flat adjustment. At the top every horizontal wire runs in the band
# above the carriers, and across the channel table only Metal5 is free: with the carrier's shares
# the band's centre overflowed on Metal3 and Metal5 and global routing sent wires over the carriers
# (8,361 overflow after five rounds), with these shares 518 (cll_top route 1).
if {$level eq "cll_top"} {
    set_global_routing_layer_adjustment Metal2 0.5
    set_global_routing_layer_adjustment Metal3 0.25
    set_global_routing_layer_adjustment Metal4-$top_layer 0.05
} else {
    # With the neighbour cancellation the carrier's first global route used 68.6% of the Metal2 left
    # at 0.65, and the incremental route after timing repair ended in congestion (GRT-0116), while
    # Metal5 carried 7%; Metal2 and Metal3 keep a little more of their tracks.
    set_global_routing_layer_adjustment Metal2 0.55
    set_global_routing_layer_adjustment Metal3 0.45
    set_global_routing_layer_adjustment Metal4-$top_layer 0.15
}

# CARRIER EDGE ANTENNAS
# The carrier's abstract carries no antenna areas, so a top wire into a carrier input, or from a
# carrier output into a top gate, is unseen by the antenna checker. Each gets a diode beside the
# gate or pin at its far end.
if {$level eq "cll_top"} {
    source $project_dir/flow/scripts/top/edge_antennas.tcl
}

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_level_timing $build_dir/reports/global_route_before_repair slow

# With the cancellation the carrier's incremental routes after repair ended in congestion twice
# (GRT-0116), each after a first route without overflow, and with the congestion allowed the
# detailed router refused the guides (DRT-0352). The carrier is therefore routed globally anew
# after each repair, which takes a few minutes at its size; the top keeps the incremental route.
proc route_after_repair {} {
    global level
    if {$level eq "cll_top"} {
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental
    } else {
        detailed_placement
        global_route -congestion_iterations 100 -verbose
    }
}

# REPAIR ON ROUTED WIRES
# Global routes are longer than the placement estimate on the long configuration and datapath nets,
# so slew and setup are repaired again on them, then hold, each followed by an incremental route.
# The top's long band nets grew past the capacitance limit once routed in detail and extracted at the
# slow corner (sign-off found 7 pins up to 316.8 fF), so the top repairs here with a margin.
if {$level eq "cll_top"} {
    repair_design -cap_margin 20 -slew_margin 20
} else {
    repair_design
}
# An incremental route's congestion report is written under a garbled name in the working folder, so
# the incremental calls write none.
route_after_repair
estimate_parasitics -global_routing

repair_timing -setup -repair_tns 100 -setup_margin 0.05
for {set round 0} {$round < 4} {incr round} {
    if {[sta::worst_slack_cmd min] >= 0.0} break
    repair_timing -hold -hold_margin 0.03 -max_buffer_percent 40 -max_passes 20
}
route_after_repair
estimate_parasitics -global_routing
report_level_timing $build_dir/reports/global_route slow
report_level_timing $build_dir/reports/global_route_fast fast

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# FILL
# Fill goes in before detailed routing, so the router sees the final rows; decap cells are left out.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
    -droute_end_iter 64 -verbose 1

repair_routed_antennas $build_dir/reports/antenna.rpt $build_dir/reports/route_drc.rpt

save_stage 5_route
estimate_parasitics -placement
report_level_timing $build_dir/reports/route slow
