source [file join [file dirname [info script]] .. open_level.tcl]
open_stage $build_dir/2_1_scan.odb

set block [ord::get_db_block]
# The placement stage writes the top's power-grid report before its first timing report.
file mkdir $build_dir/reports
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]

# AREAS
set cell_area 0.0
set sram_area 0.0
set carriers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master getName] eq "cll_carrier"} {
        lappend carriers $inst
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        set table $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set carriers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $carriers]
set carrier_master [[lindex $carriers 0] getMaster]
set carrier_width [expr {double([$carrier_master getWidth]) / $dbu}]
set carrier_height [expr {double([$carrier_master getHeight]) / $dbu}]

# CORE SIZE
# The carriers stand in a row with 20.16 um channels (42 sites, so every carrier keeps the site grid).
# The band above them holds the top's cells and the channel table at 55%, counted over the core
# less the carriers and channels, which is the band itself. The specification's 52% is the least
# utilization; the die-area goal of 6,888,000 um2 binds above it: at 52% this RTL's 716,340 um2 of
# cells and SRAM take a band of 97 rows and a die of 6,943,547 um2, at 55% 92 rows and 6,872,697 um2.
set utilization 0.55
set channel [expr {42 * $site_width}]
set core_width [expr {4 * $carrier_width + 3 * $channel}]
set band [expr {$row_height * floor(($cell_area + $sram_area) / $utilization / $core_width / $row_height)}]
set core_height [expr {$carrier_height + $band}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "cells %.0f um2, SRAM %.0f um2, band %.2f um, core %.2f x %.2f um, die %.2f x %.2f um (%.2f:1)" \
    $cell_area $sram_area $band $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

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
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# CARRIERS
# In a row along the south edge, west to east. u_carrier2 and u_carrier3 are mirrored so that their
# ports come to their east corners and the middle of the band stays free of carrier ports.
set orientations {R0 R0 MY MY}
set index 0
foreach inst $carriers {
    set x [expr {$margin_x + $index * ($carrier_width + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $margin_y] \
        -orientation [lindex $orientations $index] -exact
    incr index
}

# CHANNEL TABLE
# In MX, its back 4 um above the port-free part of u_carrier0 (east of its 330 um port span) and its
# east edge flush with u_carrier0's, so that its halo meets the channel's and leaves no strip of rows
# that the grid can't reach; its pins face the rows under the north edge. Over the table only Metal5 runs east-west, and at the
# band's centre, where most wires cross (about 690 nets at x = 1,400 um), a table there left global
# routing with overflow (cll_top route 1). Near the west end about 330 to 480 nets cross.
set halo 10.0
set pin_span 330.0
set table_width [expr {double([[$table getMaster] getWidth]) / $dbu}]
set table_height [expr {double([[$table getMaster] getHeight]) / $dbu}]
set table_x [expr {$site_width * round(($margin_x + $carrier_width - $table_width) / $site_width)}]
if {$table_x < $margin_x + $pin_span} {
    error "the channel table would cover u_carrier0's ports"
}
set table_y [expr {$margin_y + $carrier_height + 4.0}]
place_macro -macro_name [$table getName] -location [list $table_x $table_y] -orientation MX
set rows_above [expr {$margin_y + $core_height - ($table_y + $table_height + $halo)}]
puts [format "channel table pins face %.1f um of rows" $rows_above]
if {$rows_above < 30.0} {
    error "the band leaves the channel table's pins only $rows_above um of rows; the floorplan needs redesign"
}

# KEEP-OUTS
# Rows stop 10 um short of every carrier and of the channel table, so the 20 um channels hold no cells.
cut_rows -halo_width_x $halo -halo_width_y $halo

# TIE CELLS
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

save_stage 2_2_floorplan
