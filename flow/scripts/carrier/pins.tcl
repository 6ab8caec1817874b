source [file join [file dirname [info script]] .. open_level.tcl]
open_stage $build_dir/2_2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]

# PIN ORDER
set names {}
set order [open $project_dir/flow/cll_carrier.pins]
foreach line [split [read $order] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line name msb lsb
    if {$msb eq ""} {
        lappend names $name
        continue
    }
    for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
        lappend names "$name\[$bit\]"
    }
}
close $order

set ports [llength [$block getBTerms]]
if {[llength $names] != $ports} {
    error "pin order names [llength $names] pins, the carrier has $ports ports"
}

# NORTH EDGE
# Every port sits within 330 um of the west corner, one pin each three tracks (1.44 um),
# alternating Metal2 and Metal4 so that pins on one layer stand 2.88 um apart.
set track 0.48
set first_x [expr {20 * $track}]
set step [expr {3 * $track}]
set index 0
foreach name $names {
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    set x [expr {$first_x + $index * $step}]
    place_pin -pin_name $name -layer $layer -location [list $x $die_top] -pin_size {0.26 0.8} \
        -force_to_die_boundary -placed_status
    incr index
}
puts [format "%d pins from x %.2f to %.2f um" $index $first_x [expr {$first_x + ($index - 1) * $step}]]

save_stage 2_3_pins
