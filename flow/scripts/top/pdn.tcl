source [file join [file dirname [info script]] .. open_level.tcl]
open_stage $build_dir/2_3_pins.odb

# SUPPLY NETS
# The carriers' TopMetal1 pins are VDD and VSS like the cells' own.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 runs across the whole die and carries the supply pins; TopMetal1 and Metal5 feed the band.
# Metal5 repeats every 37.8 um so that it crosses the channel table's VDD! pins (38.8 um tall).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 37.8 -offset 9.45 -spacing 2.0
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 75.6 -offset 13.6 -spacing 4.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 30.0 -spacing 4.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# CARRIERS
# Only vias: TopMetal2 lands on each carrier's TopMetal1 supply pins wherever it crosses them.
define_pdn_grid -name carriers -macro -cells cll_carrier -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid carriers -layers {TopMetal1 TopMetal2}

# CHANNEL TABLE
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# CHANNEL STRAPS
# The band's TopMetal1 straps stop at the carriers' north edge, and the TopMetal2 straps over the
# carriers land only on the carriers' own pins, so the band's supply meets the carriers' only
# through TopMetal1 in the channels. Each channel gets a VDD and a VSS strap there, from the lowest
# to the highest TopMetal2 strap of its net with a via at every crossing. A strap may lie on a core
# strap of its own net, which then serves alone where it covers the whole span, and keeps 2 um from
# the other net's shapes and from the carriers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_layer [[ord::get_db_tech] findLayer TopMetal1]
set strap_width [expr {round(3.2 * $dbu)}]
set gap [expr {round(2.0 * $dbu)}]
set step [expr {round(0.04 * $dbu)}]

set carriers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cll_carrier"} {
        set box [$inst getBBox]
        lappend carriers [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
set carriers [lsort -integer -index 0 $carriers]
if {[llength $carriers] != 4} {
    error "expected four carriers, found [llength $carriers]"
}

# rails, TopMetal1 shapes and TopMetal1 to TopMetal2 vias of each net
foreach name {VDD VSS} {
    set rails($name) {}
    set shapes($name) {}
    set vias($name) {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[$box getBlockVia] ne "NULL" && [string match via6_7_* [[$box getBlockVia] getName]]} {
                    set rail_via [$box getBlockVia]
                    lappend vias($name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            } elseif {[$box getTechLayer] eq $strap_layer} {
                lappend shapes($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend rails($name) [list [$box yMin] [$box yMax]]
            }
        }
    }
    if {![llength $rails($name)]} {
        error "no $name TopMetal2 straps in the grid"
    }
    set rails($name) [lsort -integer -index 0 -unique $rails($name)]
    set span($name) [list [lindex $rails($name) 0 0] [lindex $rails($name) end 1]]
}
if {![info exists rail_via]} {
    error "no TopMetal1 to TopMetal2 via in the grid"
}

proc strap_clear {name x0 x1 other carriers} {
    global shapes span gap
    lassign $span($name) y0 y1
    foreach shape $shapes($other) {
        lassign $shape left bottom right top
        if {$x0 - $gap < $right && $left < $x1 + $gap && $y0 < $top && $bottom < $y1} {
            return 0
        }
    }
    foreach carrier $carriers {
        lassign $carrier left right bottom top
        if {$x0 - $gap < $right && $left < $x1 + $gap && $y0 < $top && $bottom < $y1} {
            return 0
        }
    }
    return 1
}

# From the channel's centre outwards, the first pair clear in either order
set swires [dict create VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]
for {set index 0} {$index < 3} {incr index} {
    set left [lindex $carriers $index 1]
    set right [lindex $carriers [expr {$index + 1}] 0]
    set pair_width [expr {2 * $strap_width + $gap}]
    set start [expr {($left + $right - $pair_width) / 2}]
    set found {}
    for {set offset 0} {$offset <= ($right - $left) / 2 && ![llength $found]} {incr offset $step} {
        foreach x0 [list [expr {$start + $offset}] [expr {$start - $offset}]] {
            set x1 [expr {$x0 + $strap_width}]
            set x2 [expr {$x1 + $gap}]
            set x3 [expr {$x2 + $strap_width}]
            foreach {west east} {VDD VSS VSS VDD} {
                if {[strap_clear $west $x0 $x1 $east $carriers] && [strap_clear $east $x2 $x3 $west $carriers]} {
                    set found [list $west $x0 $east $x2]
                    break
                }
            }
            if {[llength $found]} break
        }
    }
    if {![llength $found]} {
        error "no room for a supply pair in the channel at [expr {double($left) / $dbu}] um"
    }
    foreach {name x0} $found {
        set x1 [expr {$x0 + $strap_width}]
        lassign $span($name) y0 y1
        set covered 0
        foreach shape $shapes($name) {
            lassign $shape left bottom right top
            if {$left <= $x0 && $x1 <= $right && $bottom <= $y0 && $y1 <= $top} {
                set covered 1
            }
        }
        if {$covered} {
            puts [format "channel %d: %s core strap at %.2f um serves" $index $name [expr {double($x0) / $dbu}]]
            continue
        }
        odb::dbSBox_create [dict get $swires $name] $strap_layer $x0 $y0 $x1 $y1 STRIPE
        set centre [expr {($x0 + $x1) / 2}]
        set placed 0
        foreach rail $rails($name) {
            set y [expr {([lindex $rail 0] + [lindex $rail 1]) / 2}]
            if {[list $centre $y] in $vias($name)} continue
            odb::dbSBox_create [dict get $swires $name] $rail_via $centre $y STRIPE
            incr placed
        }
        puts [format "channel %d: %s strap %.2f to %.2f um, %d vias" $index $name \
            [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] $placed]
    }
}

# GRID CHECK
# Cells are not placed yet, so only the grid and the macros' pins are checked.
check_power_grid -net VDD -floorplanning -error_file $build_dir/reports/grid_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $build_dir/reports/grid_VSS.rpt

save_stage 2_4_pdn
