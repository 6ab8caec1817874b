set level $::env(FLOW_LEVEL)
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$project_dir/build/$level/3_place.odb"}]
set misses 0

proc miss {message} {
    global misses
    puts "MISS $message"
    incr misses
}

proc pass {message} {
    puts "ok   $message"
}

# Boxes that share more than an edge, with the first grown by margin on every side.
proc overlap {box other margin} {
    expr {[$box xMin] - $margin < [$other xMax] && [$other xMin] < [$box xMax] + $margin
        && [$box yMin] - $margin < [$other yMax] && [$other yMin] < [$box yMax] + $margin}
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# TARGETS
set targets [dict create \
    cll_carrier [dict create utilization 54.0 halo 10.0 row_depth 40.0 orientations {R0 MX} \
        top_layer Metal5 pin_layers {Metal2 Metal4} pin_span 330.0 chains 4] \
    cll_top [dict create utilization 52.0 halo 10.0 row_depth 30.0 orientations {MX} \
        top_layer TopMetal1 pin_layers {Metal2 Metal3 Metal4 Metal5} channel 30.0 chains 4 reset_reach 50.0]]
set target [dict get $targets $level]

if {![file exists $database]} {
    miss "no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking $database"

# ROUTING LAYERS
# The limits file of the level names the top signal layer, and the floorplan must set the same.
set limits [open $project_dir/signoff/$level.limits.toml]
regexp -line {^top_layer\s*=\s*"([^"]+)"} [read $limits] -> locked_top
close $limits
set top_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {![info exists locked_top]} {
    miss "no top_layer in signoff/$level.limits.toml"
} elseif {$top_layer ne $locked_top || $top_layer ne [dict get $target top_layer]} {
    miss "signal routing ends on $top_layer, the limits say $locked_top"
} else {
    pass "signal routing up to $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                miss "port [$port getName] on [[$box getTechLayer] getName], above $top_layer"
            }
        }
    }
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced] || ![$inst isFixed]} {
        miss "macro $name is not placed and fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "macro $name leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[string compare [$other getName] $name] > 0 && [overlap $box $other_box 0]} {
            miss "macro $name overlaps [$other getName]"
        }
    }
}

# SRAM ORIENTATION AND PIN ROWS
# An SRAM's pins lie on its south edge in R0, so R0 faces south and MX faces north. The rows
# facing that edge, beyond the halo, must be at least row_depth deep over the SRAM's width.
set rows {}
foreach row [$block getRows] {
    lappend rows [$row getBBox]
}
set halo [dict get $target halo]
set depth [dict get $target row_depth]
foreach inst $macros {
    if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {$orient ni [dict get $target orientations]} {
        miss "SRAM $name in $orient, allowed [dict get $target orientations]"
        continue
    }
    pass "SRAM $name in $orient"
    # the band is one row deeper than asked, since rows start on their own grid
    set reach [expr {$halo + $depth + 3.78}]
    if {$orient in {R0 MY}} {
        set band_low [expr {[$box yMin] - round($reach * $dbu)}]
        set band_high [expr {[$box yMin] - round($halo * $dbu)}]
    } else {
        set band_low [expr {[$box yMax] + round($halo * $dbu)}]
        set band_high [expr {[$box yMax] + round($reach * $dbu)}]
    }
    set covered 0
    foreach row $rows {
        if {[$row xMax] < [$box xMax] || [$row xMin] > [$box xMin]} continue
        set low [expr {max([$row yMin], $band_low)}]
        set high [expr {min([$row yMax], $band_high)}]
        if {$high > $low} {
            incr covered [expr {$high - $low}]
        }
    }
    if {[um $covered] < $depth} {
        miss [format "SRAM %s pin edge faces %.1f um of full-width rows, needs %.1f" $name [um $covered] $depth]
    } else {
        pass [format "SRAM %s pin edge faces %.1f um of rows" $name [um $covered]]
    }
}

# KEEP-OUTS
# No row may enter an SRAM's halo, and no cell may sit in it.
set intruders 0
set margin [expr {round($halo * $dbu) - 1}]
foreach inst $macros {
    set box [$inst getBBox]
    foreach row $rows {
        if {[overlap $box $row $margin]} {
            miss "a row at y [um [$row yMin]] enters the halo of [$inst getName]"
            break
        }
    }
    foreach cell [$block getInsts] {
        if {![[$cell getMaster] isBlock] && [overlap $box [$cell getBBox] $margin]} {
            incr intruders
        }
    }
}
if {$intruders} {
    miss "$intruders cells inside SRAM halos"
} else {
    pass [format "%.0f um halo around every SRAM is free of cells" $halo]
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    miss "$unplaced instances are not placed"
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "cll_carrier"} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
} else {
    # The top counts its own cells and SRAM over the core less the carriers and their channels.
    set carrier_area 0.0
    set own_macro_area 0.0
    foreach inst $macros {
        set area [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
        if {[[$inst getMaster] getName] eq "cll_carrier"} {
            set carrier_area [expr {$carrier_area + $area}]
        } else {
            set own_macro_area [expr {$own_macro_area + $area}]
        }
    }
    set channel_area [expr {3 * [dict get $target channel] * [um [[[lindex $macros 0] getMaster] getHeight]]}]
    set utilization [expr {100.0 * ($cell_area + $own_macro_area) / ($core_area - $carrier_area - $channel_area)}]
}
set least [dict get $target utilization]
if {$utilization < $least || $utilization > $least + 16.0} {
    miss [format "utilization %.1f%%, the floorplan holds %.0f%% to %.0f%%" $utilization $least [expr {$least + 16}]]
} else {
    pass [format "utilization %.1f%% (floorplan %.0f%%)" $utilization $least]
}

# PIN SIDES
set die_width [um [$die dx]]
set die_height [um [$die dy]]
proc side_of {port} {
    global die
    set box [[lindex [$port getBPins] 0] getBBox]
    if {[$box yMax] == [$die yMax]} {return north}
    if {[$box yMin] == [$die yMin]} {return south}
    if {[$box xMin] == [$die xMin]} {return west}
    if {[$box xMax] == [$die xMax]} {return east}
    return inside
}
set wrong 0
if {$level eq "cll_carrier"} {
    set order [open $project_dir/flow/cll_carrier.pins]
    set expected {}
    foreach line [split [read $order] "\n"] {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign $line name msb lsb
        if {$msb eq ""} {
            lappend expected $name
        } else {
            for {set bit $msb} {$bit >= $lsb} {incr bit -1} {lappend expected "$name\[$bit\]"}
        }
    }
    close $order
    set placed {}
    foreach port [$block getBTerms] {
        if {[[$port getNet] getSigType] in {POWER GROUND}} continue
        set box [[lindex [$port getBPins] 0] getBBox]
        set layer [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]
        if {[side_of $port] ne "north" || [um [$box xMax]] > [dict get $target pin_span]
            || $layer ni [dict get $target pin_layers]} {
            miss "port [$port getName] at [side_of $port] x [um [$box xMin]] on $layer"
            incr wrong
        }
        lappend placed [list [$box xMin] [$port getName]]
    }
    set actual [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
    if {$actual ne $expected} {
        miss "port order differs from flow/cll_carrier.pins"
        incr wrong
    }
} else {
    set sides [dict create west {^bb_|^clk_bb$|^rst_bb_n$} north {^cfg_|^clk_cfg$|^rst_cfg_n$} \
        east {^adc_|^dac_}]
    foreach port [$block getBTerms] {
        dict for {side pattern} $sides {
            if {[regexp $pattern [$port getName]] && [side_of $port] ne $side} {
                miss "port [$port getName] on the [side_of $port] edge, not $side"
                incr wrong
            }
        }
    }
}
if {!$wrong} {
    pass "every port on its edge"
}

# CARRIER ROW
if {$level eq "cll_top"} {
    set carriers {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "cll_carrier"} {
            lappend carriers [list [[$inst getBBox] xMin] $inst]
        }
    }
    set carriers [lmap entry [lsort -integer -index 0 $carriers] {lindex $entry 1}]
    set expected_orient {R0 R0 MY MY}
    set index 0
    foreach inst $carriers {
        if {[$inst getOrient] ne [lindex $expected_orient $index]} {
            miss "[$inst getName] in [$inst getOrient], expected [lindex $expected_orient $index]"
        }
        if {$index > 0} {
            set gap [um [expr {[[$inst getBBox] xMin] - [[[lindex $carriers [expr {$index - 1}]] getBBox] xMax]}]]
            if {$gap > [dict get $target channel]} {
                miss [format "channel of %.1f um before %s" $gap [$inst getName]]
            }
        }
        if {[[$inst getBBox] yMin] != [$core yMin]} {
            miss "[$inst getName] does not stand on the south edge of the core"
        }
        incr index
    }
    if {$index != 4} {
        miss "found $index carriers"
    } else {
        pass "carriers in a row along the south, R0 R0 MY MY"
    }
}

# SCAN
# Every flop is a scan flop whose enable comes from scan_en, and each scan_in port starts a chain
# that reaches its scan_out port. Nets are followed through the buffers that repair inserted.
proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc reached {net} {
    set pins {}
    set ports [lmap port [$net getBTerms] {$port getName}]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[is_buffer $inst]} {
            lassign [reached [[$inst findITerm X] getNet]] more_pins more_ports
            lappend pins {*}$more_pins
            lappend ports {*}$more_ports
        } else {
            lappend pins $pin
        }
    }
    return [list $pins $ports]
}

proc source_of {net} {
    while {[$net getBTerms] eq ""} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set plain 0
set flops 0
set unenabled 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(dfrbp|dfrbpq|dllr|dlhq)} $master]} {
        incr plain
    }
    if {[string match sg13g2_sdf* $master]} {
        incr flops
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL" || [source_of $enable] ne "scan_en"} {
            incr unenabled
        }
    }
}
if {$plain} {
    miss "$plain flops without scan"
}
if {$unenabled} {
    miss "$unenabled scan flops without scan_en"
}
set chained 0
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        miss "no port scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set ends {}
    # A block's own chain is passed from its scan_in pin to the scan_out pin of the same index.
    while {$length <= $flops} {
        lassign [reached $net] pins ends
        set next ""
        set through ""
        foreach pin $pins {
            if {[[$pin getMTerm] getName] eq "SCD"} {
                set next [$pin getInst]
            } elseif {[[$pin getMTerm] getName] eq "scan_in\[$chain\]"} {
                set through [$pin getInst]
            }
        }
        if {$through ne ""} {
            set net [[$through findITerm "scan_out\[$chain\]"] getNet]
            if {$net eq "NULL"} break
            continue
        }
        if {$next eq ""} break
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    if {"scan_out\[$chain\]" ni $ends} {
        miss "chain $chain does not reach scan_out\[$chain\] ($length flops)"
    } elseif {[regexp {[./](meta|stage(\[0\])?)\$} [$last getName]]} {
        miss "chain $chain ends on a synchronizer's first stage [$last getName]"
    }
    incr chained $length
}
if {$chained != $flops} {
    miss "$chained of $flops scan flops are on a chain"
} else {
    pass "$flops scan flops on [dict get $target chains] chains"
}

# CARRIER RESET REGISTERS
# Each carrier's rst_n must come from a register of its own, through gates that drive nothing else
# (scan links aside), within reset_reach of the pin.
if {[dict exists $target reset_reach]} {
    set reach [dict get $target reset_reach]
    foreach carrier $macros {
        if {[[$carrier getMaster] getName] ne "cll_carrier"} continue
        set pin [$carrier findITerm rst_n]
        set register ""
        set nets [list [$pin getNet]]
        set seen 0
        while {[llength $nets] && [incr seen] < 32} {
            set nets [lassign $nets net]
            set driver ""
            set loads 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                } elseif {[$other isInputSignal] && [[$other getMTerm] getName] ne "SCD"} {
                    incr loads
                }
            }
            if {$driver eq "" || $loads != 1 || [[$driver getMaster] isBlock]} continue
            if {[$driver findITerm CLK] ne "NULL"} {
                set register $driver
                break
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
        if {$register eq ""} {
            miss "[$carrier getName]/rst_n has no reset register of its own"
            continue
        }
        set box [$pin getBBox]
        set cell [$register getBBox]
        set cell_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set cell_y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        set distance [expr {[um [expr {abs($cell_x - [$box xCenter])}]] + [um [expr {abs($cell_y - [$box yCenter])}]]}]
        if {$distance > $reach} {
            miss [format "%s is %.0f um from %s/rst_n, at most %.0f" [$register getName] $distance [$carrier getName] $reach]
        } else {
            pass [format "%s %.0f um from %s/rst_n" [$register getName] $distance [$carrier getName]]
        }
    }
}

puts "$misses misses"
exit [expr {$misses ? 1 : 0}]
