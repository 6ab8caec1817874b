# VSS STRAPS IN THE CHANNELS
# The band's TopMetal1 straps end at the carriers' north edge, and the TopMetal2 straps over the
# carriers meet only the carriers' TopMetal1 pins, so the band's VSS and the carriers' VSS join only
# through a strap that runs down a channel. The core grid's pitch put full-height VDD straps in the
# first and third channels but no VSS strap in any (sign-off: VSS in 2 pieces, the band's cells cut
# off). Each channel gets a VSS strap on TopMetal1 from the lowest to the highest VSS TopMetal2
# strap, clear of the VDD strap and of the carriers, with a via at each VSS TopMetal2 crossing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set strap_layer [$tech findLayer TopMetal1]
set strap_width [expr {round(3.2 * $dbu)}]
set min_gap [expr {round(1.7 * $dbu)}]
set vss [$block findNet VSS]
set vdd [$block findNet VDD]

# VSS TopMetal2 straps (y ranges) and the VDD TopMetal1 shapes that a new strap must clear
set vss_rails {}
set via NULL
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            if {[$box getBlockVia] ne "NULL" && [string match via6_7_* [[$box getBlockVia] getName]]} {
                set via [$box getBlockVia]
            }
            continue
        }
        if {[[$box getTechLayer] getName] eq "TopMetal2"} {
            lappend vss_rails [list [$box yMin] [$box yMax]]
        }
    }
}
if {$via eq "NULL" || ![llength $vss_rails]} {
    error "no VSS TopMetal2 straps or TopMetal1 to TopMetal2 via in the grid"
}
set vss_rails [lsort -integer -index 0 $vss_rails]
set strap_low [lindex $vss_rails 0 0]
set strap_high [lindex $vss_rails end 1]

set vdd_boxes {}
foreach swire [$vdd getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $strap_layer} {
            lappend vdd_boxes [list [$box xMin] [$box xMax]]
        }
    }
}

set carriers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cll_carrier"} {
        lappend carriers [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set carriers [lsort -integer -index 0 $carriers]

set swire [odb::dbSWire_create $vss ROUTED]
set straps 0
for {set index 0} {$index < [llength $carriers] - 1} {incr index} {
    set left [lindex $carriers $index 1]
    set right [lindex $carriers [expr {$index + 1}] 0]
    # From the channel's centre outwards, the first place clear of every VDD strap
    set centre [expr {($left + $right) / 2}]
    set placed 0
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
        set x0 [expr {$centre - $strap_width / 2 + $shift * round(0.96 * $dbu)}]
        set x1 [expr {$x0 + $strap_width}]
        if {$x0 - $min_gap < $left || $x1 + $min_gap > $right} continue
        set clear 1
        foreach box $vdd_boxes {
            lassign $box v0 v1
            if {$x0 - $min_gap < $v1 && $v0 < $x1 + $min_gap} {
                set clear 0
            }
        }
        if {!$clear} continue
        odb::dbSBox_create $swire $strap_layer $x0 $strap_low $x1 $strap_high STRIPE
        foreach rail $vss_rails {
            lassign $rail y0 y1
            odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        }
        puts [format "channel VSS strap %.2f to %.2f um, %d vias" [expr {double($x0) / $dbu}] \
            [expr {double($x1) / $dbu}] [llength $vss_rails]]
        incr straps
        set placed 1
        break
    }
    if {!$placed} {
        error "no room for a VSS strap in the channel at [expr {double($left) / $dbu}] um"
    }
}
puts "channel VSS straps: $straps"
