source [file join [file dirname [info script]] .. open_level.tcl]
open_stage $build_dir/2_1_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# Cells (scan flops included) and both SRAMs fill 54% of a core 1.6 times as tall as it is wide.
set utilization 0.54
set aspect 1.6
set site_width 0.48
set row_height 3.78
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]

set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set core_height [expr {$row_height * floor($core_area / $core_width / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The platform's own tracks miss the cells' pin grid, so Metal1 to Metal5 get the site and row pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ROUTING LAYERS
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# CAPTURE SRAMS
# Back to back at the south-west corner: the reference SRAM in R0 with its pins facing a row strip
# along the south edge, the feedback SRAM above it in MX with its pins facing the loop logic.
set strip [expr {11 * $row_height}]
set halo 10.0
if {[llength $srams] != 2} {
    error "expected two capture SRAMs, found [llength $srams]"
}
set reference [lsearch -inline -glob [lmap inst $srams {$inst getName}] *ref*]
set feedback [lsearch -inline -glob [lmap inst $srams {$inst getName}] *fb*]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]

# The gap between the two is at least 4 um and puts the upper halo's edge on a row boundary.
set lower_y [expr {$margin_y + $strip + $halo}]
set upper_top [expr {$lower_y + 2 * $sram_height + 4.0 + $halo}]
set upper_top [expr {$margin_y + $row_height * ceil(($upper_top - $margin_y) / $row_height) - $halo}]
set upper_y [expr {$upper_top - $sram_height}]
place_macro -macro_name $reference -location [list $margin_x $lower_y] -orientation R0
place_macro -macro_name $feedback -location [list $margin_x $upper_y] -orientation MX

# KEEP-OUTS
# Rows stop 10 um short of every SRAM edge, and none is left in the gap between the two.
cut_rows -halo_width_x $halo -halo_width_y $halo

# TIE CELLS
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

save_stage 2_2_floorplan
