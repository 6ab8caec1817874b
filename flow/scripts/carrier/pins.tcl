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
# Every port sits within 330 um of the west corner, alternating Metal2 and Metal4. Pins stand three
# tracks (1.44 um) apart, so that pins on one layer are 2.88 um apart, except inside the register
# group (reg_*), the search group (srch_*) and the cancellation group (cancel_*), where they stand two
# tracks (0.96 um) apart and 1.92 um on one layer: 272 pins at three tracks would reach 399.8 um.
set track 0.48
set first_x [expr {20 * $track}]
set index 0
set x $first_x
set previous ""
foreach name $names {
    set group $name
    regexp {^([a-z]+)_} $name -> group
    if {$index > 0} {
        set tight [expr {$group eq $previous && $group in {reg srch cancel}}]
        set x [expr {$x + ($tight ? 2 : 3) * $track}]
    }
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $name -layer $layer -location [list $x $die_top] -pin_size {0.26 0.8} \
        -force_to_die_boundary -placed_status
    set previous $group
    incr index
}
if {$x > 330.0} {
    error [format "the last of %d pins stands at x %.2f um, beyond 330 um" $index $x]
}
puts [format "%d pins from x %.2f to %.2f um" $index $first_x $x]

save_stage 2_3_pins
