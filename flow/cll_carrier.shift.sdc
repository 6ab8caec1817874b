# CLOCKS
# In shift the top's gates pass every clk_dsp edge, so the three pins carry the same 50 MHz clock.
set shift_period 20.0

create_clock -name clk_dsp -period $shift_period [get_ports clk_dsp]
create_clock -name clk_half -period $shift_period [get_ports clk_half]
create_clock -name clk_qtr -period $shift_period [get_ports clk_qtr]

# UNCERTAINTY
set_clock_uncertainty -setup 0.6 [get_clocks {clk_dsp clk_half clk_qtr}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_dsp clk_half clk_qtr}]

# The pins still come through three separate top trees, up to 0.15 ns apart with OCV on the
# unshared path, so chains that cross between them carry 0.31 ns (setup) and 0.36 ns (hold) more.
foreach launch {clk_dsp clk_half clk_qtr} {
    foreach capture {clk_dsp clk_half clk_qtr} {
        if {$launch eq $capture} continue
        set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup 0.91
        set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold 0.41
    }
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE PINS
# Shift selects the scan path in every flop, and test_mode is held as at the top. The top passes
# its reset pin straight to rst_n in test mode, and the tester holds that pin inactive while shifting.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.055 [all_outputs]
set_max_transition 2.507 [current_design]
set_max_fanout 8 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set dsp [at_mean_arrival clk_dsp]
set half [at_mean_arrival clk_half]
set qtr [at_mean_arrival clk_qtr]
set in_max [expr {0.6 * $shift_period}]
set out_max [expr {0.7 * $shift_period}]

# scan chains
set_input_delay {*}$dsp -max $in_max [get_ports {scan_in[*]}]
set_input_delay {*}$dsp -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$dsp -max $out_max [get_ports {scan_out[*]}]
set_output_delay {*}$dsp -min 0.0 [get_ports {scan_out[*]}]

# functional ports, each on its own clock pin
set_output_delay {*}$dsp -max $out_max [get_ports {tx_data[*]}]
set_output_delay {*}$dsp -min 0.0 [get_ports {tx_data[*]}]
set_output_delay {*}$dsp -max $out_max [get_ports {cancel_out[*]}]
set_output_delay {*}$dsp -min 0.0 [get_ports {cancel_out[*]}]
set_input_delay {*}$dsp -max $in_max [get_ports {cancel_in[*]}]
set_input_delay {*}$dsp -min 0.0 [get_ports {cancel_in[*]}]

set half_inputs [get_ports {fb_data[*] srch_rd srch_wr srch_wdata[*] srch_ref_addr[*] srch_fb_addr[*]}]
set_input_delay {*}$half -max $in_max $half_inputs
set_input_delay {*}$half -min 0.0 $half_inputs
set_output_delay {*}$half -max $out_max [get_ports {srch_data[*]}]
set_output_delay {*}$half -min 0.0 [get_ports {srch_data[*]}]

set qtr_inputs [get_ports {ref_valid ref_iq[*] reg_wr reg_addr[*] reg_wdata[*] sum_clip cap_start cancel_en}]
set_input_delay {*}$qtr -max $in_max $qtr_inputs
set_input_delay {*}$qtr -min 0.0 $qtr_inputs
set_output_delay {*}$qtr -max $out_max [get_ports {car_status[*] cap_done}]
set_output_delay {*}$qtr -min 0.0 [get_ports {car_status[*] cap_done}]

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
