# CLOCKS
# clk_half and clk_qtr are pulse-swallowed copies of clk_dsp, so each stays high for half a clk_dsp period.
set dsp_period 5.787
set half_period 11.574
set qtr_period 23.148
set pulse [expr {$dsp_period / 2}]

create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name clk_half -period $half_period -waveform [list 0 $pulse] [get_ports clk_half]
create_clock -name clk_qtr -period $qtr_period -waveform [list 0 $pulse] [get_ports clk_qtr]

# UNCERTAINTY
set_clock_uncertainty -setup 0.174 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.348 [get_clocks clk_half]
set_clock_uncertainty -setup 0.695 [get_clocks clk_qtr]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_dsp clk_half clk_qtr}]

# The three clock pins part at the top's generator and may arrive up to 0.15 ns apart, with OCV on
# the unshared path. An inter-clock value replaces the capture clock's own, so each pair gets the
# capture clock's uncertainty plus 0.31 ns for setup, and 0.05 plus 0.36 ns for hold.
set own_setup [dict create clk_dsp 0.174 clk_half 0.348 clk_qtr 0.695]
foreach launch {clk_dsp clk_half clk_qtr} {
    foreach capture {clk_dsp clk_half clk_qtr} {
        if {$launch eq $capture} continue
        set setup [expr {[dict get $own_setup $capture] + 0.31}]
        set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup $setup
        set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold 0.41
    }
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE PINS
# Functional mode holds the scan path off. test_mode has no load inside the carrier and is held
# only so that no input is left without a clock or a value.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ELECTRICAL
# The top's port registers drive the inputs and about 300 um of top wiring plus a repeater load the outputs.
# Timing views are written without the driving cell, which write_timing_model would add to every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.055 [all_outputs]
set_max_transition 2.507 [current_design]
set_max_fanout 8 [current_design]

# PORT BUDGETS
# Inputs leave 40% of their clock's period inside the carrier and outputs 30%.
source /opt/signoff/sdc.tcl
set dsp [at_mean_arrival clk_dsp]
set half [at_mean_arrival clk_half]
set qtr [at_mean_arrival clk_qtr]

# reset, a clk_dsp register at the top
# The top's carrier reset flop sits beside this pin, so only its clock-to-output and a short wire lie outside.
set_input_delay {*}$dsp -max [expr {0.3 * $dsp_period}] [get_ports rst_n]
set_input_delay {*}$dsp -min 0.0 [get_ports rst_n]

# transmit
set_output_delay {*}$dsp -max [expr {0.7 * $dsp_period}] [get_ports {tx_data[*]}]
set_output_delay {*}$dsp -min 0.0 [get_ports {tx_data[*]}]

# neighbour cancellation, registered at both ends with the top's sum register between
set_output_delay {*}$dsp -max [expr {0.7 * $dsp_period}] [get_ports {cancel_out[*]}]
set_output_delay {*}$dsp -min 0.0 [get_ports {cancel_out[*]}]
set_input_delay {*}$dsp -max [expr {0.6 * $dsp_period}] [get_ports {cancel_in[*]}]
set_input_delay {*}$dsp -min 0.0 [get_ports {cancel_in[*]}]

# feedback and search
set half_inputs [get_ports {fb_data[*] srch_rd srch_wr srch_wdata[*] srch_ref_addr[*] srch_fb_addr[*]}]
set_input_delay {*}$half -max [expr {0.6 * $half_period}] $half_inputs
set_input_delay {*}$half -min 0.0 $half_inputs
set_output_delay {*}$half -max [expr {0.7 * $half_period}] [get_ports {srch_data[*]}]
set_output_delay {*}$half -min 0.0 [get_ports {srch_data[*]}]

# reference, configuration and capture
set qtr_inputs [get_ports {ref_valid ref_iq[*] reg_wr reg_addr[*] reg_wdata[*] sum_clip cap_start cancel_en}]
set_input_delay {*}$qtr -max [expr {0.6 * $qtr_period}] $qtr_inputs
set_input_delay {*}$qtr -min 0.0 $qtr_inputs
set_output_delay {*}$qtr -max [expr {0.7 * $qtr_period}] [get_ports {car_status[*] cap_done}]
set_output_delay {*}$qtr -min 0.0 [get_ports {car_status[*] cap_done}]

# scan, timed in the flow while scan_en is left free
set_input_delay {*}$dsp -max [expr {0.6 * $dsp_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$dsp -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$dsp -max [expr {0.7 * $dsp_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$dsp -min 0.0 [get_ports {scan_out[*]}]

# NEIGHBOUR CANCELLATION: EXPORT
# u_cancel takes the export's product words into export_i (with export_i_on) at the end of beat 2
# and export_q at the end of beat 3, and cancel_out takes x from export_i at the end of beat 0 and
# from export_q at the end of beat 1, two clk_dsp cycles after each load; the words are loaded again
# only in the next sample. These paths therefore get two clk_dsp cycles for setup, and hold stays
# at the launching edge. The bench probe cll_tb_export_window (make probes) checks in every run
# that the words hold from their load to the capture.
set export_registers [get_cells -filter "ref_name =~ sg13g2_*df*" {u_cancel/export_i* u_cancel/export_q*}]
set_multicycle_path 2 -setup -from $export_registers -to [get_cells -filter "ref_name =~ sg13g2_*df*" u_cancel/cancel_out*]
set_multicycle_path 1 -hold -from $export_registers -to [get_cells -filter "ref_name =~ sg13g2_*df*" u_cancel/cancel_out*]
