# CLOCKS
# In shift test_mode holds every gate open and switches the modem and control clocks to clk_dsp,
# so every register shifts from the clk_dsp pin at 50 MHz.
set shift_period 20.0

create_clock -name clk_dsp -period $shift_period [get_ports clk_dsp]

proc gate_output {unit} {
    foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
        if {[string match "*$unit*" [get_full_name $cell]]} {
            return [get_pins [get_full_name $cell]/GCLK]
        }
    }
    error "no clock gate named like $unit"
}

# The divided clocks keep their names as copies of clk_dsp behind their open gates, so the
# carriers' three pins still carry three clocks with their own trees.
create_generated_clock -name clk_half -source [get_ports clk_dsp] -master_clock clk_dsp \
    -divide_by 1 -combinational [gate_output u_gate_half]
create_generated_clock -name clk_qtr -source [get_ports clk_dsp] -master_clock clk_dsp \
    -divide_by 1 -combinational [gate_output u_gate_qtr]

# UNCERTAINTY
set_clock_uncertainty -setup 0.6 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE PINS
# Shift holds test mode, selects the scan path in every flop, and the tester holds the resets
# inactive and the modem and control clock pins low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_dsp_n rst_bb_n rst_cfg_n}]
set_case_analysis 0 [get_ports {clk_bb clk_cfg}]

# check_setup does not apply case analysis to the clock network: the pin inputs of the scan
# clock muxes are disabled by name as well, which is what test_mode high selects.
foreach mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1"] {
    if {[string match "*clock_mux*" [get_full_name $mux]]} {
        set_disable_timing -from A0 -to X $mux
    }
}

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.055 [all_outputs]
set_max_transition 2.507 [current_design]
set_max_fanout 8 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set dsp [at_mean_arrival clk_dsp]
set in_max [expr {0.6 * $shift_period}]
set out_max [expr {0.7 * $shift_period}]

# scan chains
set_input_delay {*}$dsp -max $in_max [get_ports {scan_in[*]}]
set_input_delay {*}$dsp -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$dsp -max $out_max [get_ports {scan_out[*]}]
set_output_delay {*}$dsp -min 0.0 [get_ports {scan_out[*]}]

# functional ports, all on clk_dsp while shifting
set functional_inputs [get_ports {adc_data[*] bb_valid bb_iq[*] bb_carrier[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set functional_outputs [get_ports {dac_data[*] adc_phase bb_ready cfg_ack cfg_rdata[*] cfg_irq}]
set_input_delay {*}$dsp -max $in_max $functional_inputs
set_input_delay {*}$dsp -min 0.0 $functional_inputs
set_output_delay {*}$dsp -max $out_max $functional_outputs
set_output_delay {*}$dsp -min 0.0 $functional_outputs

# FUNCTIONAL DATA INPUTS
# scan_en is high, and a scan flop's Q then follows SCD alone (the cell's function is SCE ? SCD : D),
# so nothing is captured through D while shifting. Those paths belong to the functional mode, where
# a clk_qtr path may take 23.148 ns against this mode's 20 ns. They keep the clk_qtr period as a
# bound, which also bounds the ones between the three pins' clocks, and no hold check.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
# Scan flops exist from the scan stage on; the synthesized netlist has none.
if {[llength $scan_flops]} {
    set scan_flop_data [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
    # functional D inputs, deselected while scan_en is high
    set_max_delay 23.148 -ignore_clock_latency -to $scan_flop_data
    # no hold check on a deselected input
    set_false_path -hold -to $scan_flop_data
}
