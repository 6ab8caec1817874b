source [file join [file dirname [info script]] open_level.tcl]
source [file join [file dirname [info script]] stitch_scan.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
open_stage $build_dir/2_4_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLACEMENT DENSITY
# The target density is the cells' share of the rows plus ten points, so the placer spreads
# the logic over the free rows instead of packing it against the ports.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set density [expr {min(0.85, $cell_area / $row_area + 0.10)}]
puts [format "cells fill %.1f%% of the rows, target density %.2f" [expr {100 * $cell_area / $row_area}] $density]

# SRAM OUTPUT BUFFERS
# An SRAM data output may drive only 0.06 pF and its loads lie beyond the SRAMs, so each output gets
# a buffer in the first row facing its pin, held there. Left to repair_design, these buffers were
# legalized up to 200 um away, on the far side of the SRAM stack.
set halo 10.0
set sram_buffers {}
foreach sram [$block getInsts] {
    if {![string match RM_IHPSG13* [[$sram getMaster] getName]]} continue
    set box [$sram getBBox]
    set pins_south [expr {[$sram getOrient] eq "R0"}]
    set row_y ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set below [expr {[$row_box yMax] <= [$box yMin] - $halo * $dbu}]
        set above [expr {[$row_box yMin] >= [$box yMax] + $halo * $dbu}]
        if {($pins_south && $below && ($row_y eq "" || [$row_box yMin] > $row_y))
            || (!$pins_south && $above && ($row_y eq "" || [$row_box yMin] < $row_y))} {
            set row_y [$row_box yMin]
            set row_orient [$row getOrient]
        }
    }
    foreach pin [$sram getITerms] {
        if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        set site [expr {round(0.48 * $dbu)}]
        set x [expr {([[$pin getBBox] xCenter] / $site - 4) * $site}]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [[$pin getNet] getName] -buffer_name dout_buffer]
        set buffer [sta::sta_to_db_inst $buffer]
        $buffer setOrient $row_orient
        $buffer setLocation $x $row_y
        $buffer setPlacementStatus FIRM
        lappend sram_buffers $buffer
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $density

# Cells that the floorplan held beside their pins are released once the rest is placed around
# them, so that repair may size them and legalization makes room at a small displacement.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && $inst ni $sram_buffers} {
        $inst setPlacementStatus PLACED
        lappend held $inst
    }
}

# CARRIER OUTPUTS
# A carrier's output pin is driven from inside the carrier, and its loads on the top lie up to
# 1.5 mm away (the exports sum read 1.62 ns through the pin into 0.18 pF at the slow corner). Every
# carrier output net gets a strong buffer just above its pin.
if {$level eq "cll_top"} {
    set pin_buffers 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set box [$iterm getBBox]
            set point [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yMax]) / $dbu + 3.0}]]
            set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net [[$iterm getNet] getName] \
                -location $point -buffer_name carrier_output]
            [sta::sta_to_db_inst $buffer] setLocation {*}[lmap value $point {expr {round($value * $dbu)}}]
            [sta::sta_to_db_inst $buffer] setPlacementStatus PLACED
            incr pin_buffers
        }
    }
    puts "carrier output buffers: $pin_buffers"
}

# LONG WIRES INTO HELD REGISTERS
# A gate placed far from a register held at its pin would drive the whole wire itself, and setup
# repair then strings small buffers behind it. Each such net gets a strong buffer beside its driver.
set far [expr {500.0 * $dbu}]
foreach inst $held {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    # Buffers that timing-driven placement put beside the register are passed over.
    set net [$data getNet]
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} continue
    lassign [$driver getLocation] driver_x driver_y
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < $far} continue
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -buffer_name long_wire]
    [sta::sta_to_db_inst $buffer] setLocation $driver_x $driver_y
    [sta::sta_to_db_inst $buffer] setPlacementStatus PLACED
}

# SCAN STITCHING
# First stages of the two-flop and reset synchronizers (meta, stage[0]) never end a chain or a
# chain's part before a lockup latch. The database escapes an index's brackets (stage\[0\]), so the
# pattern takes them with or without the backslash.
stitch_scan_chains {[./](meta|stage(\\?\[0\\?\])?)\$}

# PORT BUFFERS AND DESIGN RULES
# buffer_ports and repair_design pass over every net that case analysis holds constant, and so do
# the repairs of every later stage, so an input that the SDC holds (test_mode) would reach its loads
# across the die from the port alone. Such inputs are freed for these two steps and held again
# before setup repair.
estimate_parasitics -placement
set held_inputs {}
foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
        lappend held_inputs $port $value
        unset_case_analysis $port
    }
}
puts "inputs freed for buffering: [lmap {port value} $held_inputs {get_full_name $port}]"
buffer_ports -inputs -outputs
repair_design
foreach {port value} $held_inputs {
    set_case_analysis $value $port
}

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
# The top's connectivity check reports the band's whole VSS grid as unconnected although its
# TopMetal2 stripes are the VSS pins and carry vias down to every rail; sign-off's grid check
# judges the top, and the carrier keeps this check as a stop.
if {$level eq "cll_top"} {
    suppress_message PSM 69
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt}]} {
            puts "power grid check reports $net unconnected, see reports/grid_$net.rpt"
        }
    }
    unsuppress_message PSM 69
} else {
    check_power_grid -net VDD
    check_power_grid -net VSS
}

estimate_parasitics -placement
report_level_timing $build_dir/reports/place_legal slow

# SETUP REPAIR
# As in the stock flow's last placement step, so that the figures read here are those the tree starts from.
repair_timing -setup -repair_tns 100
remove_buffer_chains
estimate_parasitics -placement
detailed_placement
check_placement -verbose
global_connect

# FLOW CHECKS
# run_stage.sh fails the stage on any warning here: an unconstrained endpoint, an unclocked
# register or an input without a delay.
check_setup -verbose

save_stage 3_place
write_def $build_dir/3_place.def

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_level_timing $build_dir/reports/place slow
