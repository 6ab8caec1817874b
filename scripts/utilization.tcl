set project_dir [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return [file normalize $::env($name)]
    }
    return $default
}

proc failure {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Standard cells and SRAMs over the area open to them. Fill and decap cells (LEF class CORE
# SPACER) are left out because they are not logic. Every other standard cell counts, tie,
# antenna and tap cells included.
proc measure {path level} {
    if {![file exists $path]} {
        failure "no database $path"
        return {}
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL"} {
        failure "$path holds no design"
        return {}
    }
    set block [$chip getBlock]
    if {[$block getName] ne $level} {
        failure "$path holds [$block getName], not $level"
        return {}
    }
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
    if {$core_area <= 0} {
        failure "$path has no core area"
        return {}
    }

    set cell_area 0.0
    set sram_area 0.0
    set fill_area 0.0
    set fills 0
    set taps 0
    set carriers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
        set type [$master getType]
        if {[$master getName] eq "cll_carrier"} {
            lappend carriers $inst
        } elseif {[$master isBlock]} {
            set sram_area [expr {$sram_area + $area}]
        } elseif {$type eq "CORE_SPACER"} {
            set fill_area [expr {$fill_area + $area}]
            incr fills
        } else {
            set cell_area [expr {$cell_area + $area}]
            if {$type eq "CORE_WELLTAP"} {
                incr taps
            }
        }
    }
    if {$sram_area == 0} {
        failure "$path has no SRAM"
    }

    # CARRIER ROW
    # The channels are the measured gaps between neighbouring carriers, over their common height.
    set carrier_area 0.0
    set channel_area 0.0
    set height [expr {[$core dy] / $dbu}]
    if {$level eq "cll_top"} {
        if {[llength $carriers] != 4} {
            failure "$path holds [llength $carriers] carriers, expected 4"
            return {}
        }
        set row {}
        foreach inst $carriers {
            if {![$inst isPlaced]} {
                failure "[$inst getName] is not placed in $path"
                return {}
            }
            lappend row [list [[$inst getBBox] xMin] $inst]
        }
        set row [lmap entry [lsort -integer -index 0 $row] {lindex $entry 1}]
        set top_of_row 0
        set previous ""
        foreach inst $row {
            set box [$inst getBBox]
            set carrier_area [expr {$carrier_area + ([$box xMax] - [$box xMin]) / $dbu * ([$box yMax] - [$box yMin]) / $dbu}]
            set top_of_row [expr {max($top_of_row, [$box yMax])}]
            if {$previous ne ""} {
                set gap [expr {[$box xMin] - [$previous xMax]}]
                set common [expr {min([$box yMax], [$previous yMax]) - max([$box yMin], [$previous yMin])}]
                set channel_area [expr {$channel_area + max($gap, 0) / $dbu * max($common, 0) / $dbu}]
            }
            set previous $box
        }
        set height [expr {([$core yMax] - $top_of_row) / $dbu}]
    }

    set available [expr {$core_area - $carrier_area - $channel_area}]
    set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
    return [dict create cells $cell_area srams $sram_area fill $fill_area fills $fills taps $taps \
        core $core_area carriers $carrier_area channels $channel_area available $available \
        height $height row_height $row_height \
        utilization [expr {100.0 * ($cell_area + $sram_area) / $available}]]
}

# LEVELS
set levels [list \
    cll_carrier 54.0 [setting CARRIER_DB $project_dir/build/cll_carrier/6_final.odb] \
        [setting CARRIER_FLOORPLAN_DB $project_dir/build/cll_carrier/2_2_floorplan.odb] \
    cll_top 52.0 [setting TOP_DB $project_dir/build/cll_top/6_final.odb] \
        [setting TOP_FLOORPLAN_DB $project_dir/build/cll_top/2_2_floorplan.odb]]

foreach {level target path floorplan_path} $levels {
    puts "$level, target $target%"
    set floorplan [measure $floorplan_path $level]
    set final [measure $path $level]
    if {$floorplan eq "" || $final eq ""} continue

    puts [format "  %-28s %12s %12s" "" floorplan [file tail $path]]
    foreach {key label} {cells "standard cells, um2" srams "SRAMs, um2" core "core, um2" \
            carriers "carrier outlines, um2" channels "channels, um2" available "available, um2"} {
        if {$level eq "cll_carrier" && $key in {carriers channels}} continue
        puts [format "  %-28s %12.0f %12.0f" $label [dict get $floorplan $key] [dict get $final $key]]
    }
    puts [format "  %-28s %11.1f%% %11.1f%%" utilization [dict get $floorplan utilization] \
        [dict get $final utilization]]
    puts [format "  fill and decap cells: %d (%.0f um2), not counted" [dict get $final fills] \
        [dict get $final fill]]
    puts [format "  tap cells: %d, counted as standard cells" [dict get $final taps]]

    # Both floorplans are sized in whole rows, so one row of the height that the figure is taken
    # over is the tolerance: the whole core at the carrier and the band above the carriers at the top.
    set rows [expr {[dict get $final height] / [dict get $final row_height]}]
    set tolerance [expr {$target / $rows}]
    set figure [dict get $final utilization]
    if {$figure < $target - $tolerance} {
        failure [format "%s utilization %.1f%% is below %.0f%% by more than one row (%.2f points of %.0f rows)" \
            $level $figure $target $tolerance $rows]
    } else {
        puts [format "  ok   %.1f%% against %.0f%%, tolerance %.2f points (one row of %.0f)" \
            $figure $target $tolerance $rows]
    }
}

puts "$failures failures"
exit [expr {$failures ? 1 : 0}]
