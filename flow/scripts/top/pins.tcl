source [file join [file dirname [info script]] .. open_level.tcl]
open_stage $build_dir/2_2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]

# The band above the carriers is where the ports' logic sits.
set carrier_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cll_carrier"} {
        set carrier_top [expr {max($carrier_top, double([[$inst getBBox] yMax]) / $dbu)}]
    }
}
set band_low [expr {round($carrier_top + 20)}]
set band_high [expr {round($die_height - 20)}]

proc port_names {patterns} {
    return [lmap port [get_ports $patterns] {get_name $port}]
}

# MODEM, WEST
set_io_pin_constraint -region "left:$band_low-$band_high" -group -order \
    -pin_names [port_names {clk_bb rst_bb_n bb_valid bb_carrier[*] bb_iq[*] bb_ready}]

# CONTROL, NORTH
# Over the control front end, a quarter of the way along the north edge.
set control_x [expr {round(0.22 * $die_width)}]
set_io_pin_constraint -region "top:$control_x-[expr {$control_x + 300}]" -group -order \
    -pin_names [port_names {clk_cfg rst_cfg_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*] cfg_irq}]

# CLOCK, RESET AND TEST, NORTH CENTRE
# clk_dsp enters above the clock generator at the centre of the band.
set centre_x [expr {round(0.5 * $die_width)}]
set_io_pin_constraint -region "top:[expr {$centre_x - 60}]-[expr {$centre_x + 60}]" -group -order \
    -pin_names [port_names {scan_in[*] test_mode scan_en rst_dsp_n clk_dsp scan_out[*]}]

# CONVERTERS, EAST
set_io_pin_constraint -region "right:$band_low-$band_high" -group -order \
    -pin_names [port_names {adc_data[*] adc_phase dac_data[*]}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1.44 -corner_avoidance 20

# PORT REGISTERS
# Registers whose budget leaves no room for a long wire are placed beside their pin and held
# there (FIRM), so that global placement builds the rest of each path around them.
set held_boxes {}

# Puts the cells side by side on the row nearest y, from x towards direction (1 east, -1 west),
# in rows of at most span um, then on the next nearest rows. Cells already held are skipped over.
proc hold_near {insts x y direction {span 80.0}} {
    global held_boxes
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows [lsort -real -index 0 [lmap row [$block getRows] {
        list [expr {abs([[$row getBBox] yMin] - $y * $dbu)}] $row
    }]]
    set start [expr {round($x * $dbu)}]
    set reach [expr {round($span * $dbu)}]
    set row_index 0
    set cursor $start
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        while {1} {
            if {$row_index >= [llength $rows]} {
                error "no room near $x $y for [$inst getName]"
            }
            set row [lindex $rows $row_index 1]
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            set left [expr {$direction > 0 ? $cursor : $cursor - $width}]
            set left [expr {[$box xMin] + $site * (($left - [$box xMin]) / $site)}]
            if {$left < [$box xMin] || $left + $width > [$box xMax] || abs($cursor - $start) > $reach} {
                incr row_index
                set cursor $start
                continue
            }
            set blocked ""
            foreach held $held_boxes {
                lassign $held held_y held_left held_right
                if {$held_y == [$box yMin] && $left < $held_right && $held_left < $left + $width} {
                    set blocked $held
                    break
                }
            }
            if {$blocked ne ""} {
                set cursor [expr {$direction > 0 ? [lindex $blocked 2] : [lindex $blocked 1]}]
                continue
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $left [$box yMin]
            $inst setPlacementStatus FIRM
            lappend held_boxes [list [$box yMin] $left [expr {$left + $width}]]
            set cursor [expr {$direction > 0 ? $left + $width : $left}]
            break
        }
    }
}

proc is_register {inst} {
    expr {[$inst findITerm CLK] ne "NULL"}
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

# The cells that drive this pin and nothing else, back to and including the first register on each input.
proc exclusive_fanin {pin} {
    set cone {}
    set nets [list [$pin getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set driver [driver_of $net]
        if {$driver eq "" || [[$driver getMaster] isBlock] || $driver in $cone} continue
        set shared 0
        foreach output [$driver getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal] && $load ne $pin && [$load getInst] ni $cone} {
                    set shared 1
                }
            }
        }
        if {$shared} continue
        lappend cone $driver
        if {[is_register $driver]} continue
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend nets [$input getNet]
            }
        }
    }
    return $cone
}

# Carrier resets
# Each carrier's rst_n leaves only 30% of clk_dsp outside the carrier, so its reset register and
# the test bypass behind it go on the first rows above that pin, packed away from the carrier's corner.
set dbu [$block getDbUnitsPerMicron]
foreach carrier [$block getInsts] {
    if {[[$carrier getMaster] getName] ne "cll_carrier"} continue
    set pin [$carrier findITerm rst_n]
    set cone [exclusive_fanin $pin]
    if {![llength [lmap inst $cone {expr {[is_register $inst] ? $inst : [continue]}}]]} {
        error "no register of its own drives [$carrier getName]/rst_n"
    }
    set direction [expr {[$carrier getOrient] eq "R0" ? 1 : -1}]
    set pin_x [expr {double([[$pin getBBox] xCenter]) / $dbu}]
    set pin_y [expr {double([[$pin getBBox] yMax]) / $dbu}]
    hold_near $cone $pin_x $pin_y $direction
    puts [format "%s/rst_n at %.1f %.1f um: %s" [$carrier getName] $pin_x $pin_y [lmap inst $cone {$inst getName}]]
}

# Converter registers
# The ADC register, the DAC register and adc_phase go against the east edge level with their
# pins, and the tx_data sample registers beside them, so the carriers' long tx_data wires end at the east end.
set core_east [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set converter_registers {}
foreach name [port_names {adc_data[*] adc_phase dac_data[*]}] {
    set port [$block findBTerm $name]
    set net [$port getNet]
    set registers {}
    if {[$port getIoType] eq "OUTPUT"} {
        set registers [list [driver_of $net]]
    } else {
        foreach load [$net getITerms] {
            lappend registers [$load getInst]
        }
    }
    foreach inst $registers {
        if {$inst eq "" || ![is_register $inst]} {
            error "port $name has no register of its own at the pin"
        }
    }
    set port_y [expr {double([[[lindex [$port getBPins] 0] getBBox] yCenter]) / $dbu}]
    hold_near $registers $core_east $port_y -1
    lappend converter_registers {*}$registers
}

# The registers that take the carriers' tx_data
set sample_registers {}
set nets {}
set visited {}
foreach carrier [$block getInsts] {
    if {[[$carrier getMaster] getName] ne "cll_carrier"} continue
    foreach pin [$carrier getITerms] {
        if {[string match tx_data* [[$pin getMTerm] getName]]} {
            lappend nets [$pin getNet]
        }
    }
}
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock] || $inst in $visited} continue
        lappend visited $inst
        if {[is_register $inst]} {
            lappend sample_registers $inst
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
# cll_dac_sum registers carriers 0 to 2 as one carry-save pair of 16-bit words and carrier 3 as
# it comes: 48 registers.
if {[llength $sample_registers] != 48} {
    error "expected 48 sample registers behind the carriers' tx_data, found [llength $sample_registers]"
}
set dac_y [expr {double([[[lindex [[$block findBTerm dac_data\[0\]] getBPins] 0] getBBox] yCenter]) / $dbu}]
hold_near [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sample_registers] $core_east $dac_y -1

puts [format "%d converter and %d sample registers held at the east edge" \
    [llength $converter_registers] [llength $sample_registers]]

save_stage 2_3_pins
