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

save_stage 2_3_pins
