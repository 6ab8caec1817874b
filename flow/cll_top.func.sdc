# CLOCKS
set dsp_period 5.787
set qtr_period 23.148
set bb_period 10.0
set cfg_period 20.0

create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name clk_bb -period $bb_period [get_ports clk_bb]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]

# DIVIDED CLOCKS
# The gates are found by their kit cell, so the names hold in a flat or a hierarchical netlist.
proc gate_output {unit} {
    foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
        if {[string match "*$unit*" [get_full_name $cell]]} {
            return [get_pins [get_full_name $cell]/GCLK]
        }
    }
    error "no clock gate named like $unit"
}

# The swallowing gates pass one clk_dsp pulse in two and in four. The generated clocks are
# combinational so that OpenSTA takes their latency through the gate's clock arc, not through
# the phase counter and the gate's enable.
create_generated_clock -name clk_half -source [get_ports clk_dsp] -master_clock clk_dsp \
    -edges {1 2 5} -combinational [gate_output u_gate_half]
create_generated_clock -name clk_qtr -source [get_ports clk_dsp] -master_clock clk_dsp \
    -edges {1 2 9} -combinational [gate_output u_gate_qtr]

# UNCERTAINTY
set_clock_uncertainty -setup 0.174 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.348 [get_clocks clk_half]
set_clock_uncertainty -setup 0.695 [get_clocks clk_qtr]
set_clock_uncertainty -setup 0.3 [get_clocks clk_bb]
set_clock_uncertainty -setup 0.6 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE PINS
# Functional mode holds the scan path off, and test_mode low selects the modem and control
# clocks at their muxes and leaves the reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# check_setup does not apply case analysis to the clock network, so it would see clk_dsp reach
# the modem and control registers through the scan clock muxes. Their clk_dsp inputs are
# disabled by name as well, which is what test_mode low selects.
foreach mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1"] {
    if {[string match "*clock_mux*" [get_full_name $mux]]} {
        set_disable_timing -from A1 -to X $mux
    }
}

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.055 [all_outputs]
# The kit's limit is 2.507 ns. The flow's placement, tree and route stages hold the top to the
# tighter edge that flow/scripts/top/estimate.tcl sets, so that no long wire is left to a small
# driver: the top's earlier route had flops and one-drive gates pulling 0.1 to 0.3 pF with edges of
# 1.5 to 1.9 ns, which the ECO then had to buffer (runs/cll_top_eco_2.rst).
set_max_transition [expr {[info exists ::top_flow_edge] ? $::top_flow_edge : 2.507}] [current_design]
set_max_fanout 8 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set dsp [at_mean_arrival clk_dsp]
set half [at_mean_arrival clk_half]
set bb [at_mean_arrival clk_bb]
set cfg [at_mean_arrival clk_cfg]

# converters
set_input_delay {*}$half -max 7.52 [get_ports {adc_data[*]}]
set_input_delay {*}$half -min 0.0 [get_ports {adc_data[*]}]
set_output_delay {*}$dsp -max 3.76 [get_ports {dac_data[*] adc_phase}]
set_output_delay {*}$dsp -min 0.0 [get_ports {dac_data[*] adc_phase}]

# modem
set_input_delay {*}$bb -max 4.5 [get_ports {bb_valid bb_iq[*] bb_carrier[*]}]
set_input_delay {*}$bb -min 0.0 [get_ports {bb_valid bb_iq[*] bb_carrier[*]}]
set_output_delay {*}$bb -max 4.5 [get_ports bb_ready]
set_output_delay {*}$bb -min 0.0 [get_ports bb_ready]

# control
set_input_delay {*}$cfg -max 9.0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg -min 0.0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg -max 9.0 [get_ports {cfg_ack cfg_rdata[*] cfg_irq}]
set_output_delay {*}$cfg -min 0.0 [get_ports {cfg_ack cfg_rdata[*] cfg_irq}]

# scan, timed in the flow while scan_en is left free
# scan_in runs straight to u_carrier0, whose own budget already leaves 60% of clk_dsp outside it,
# and carries no data while scan_en is low, so this mode gives it 10% outside the block.
set_input_delay {*}$dsp -max [expr {0.1 * $dsp_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$dsp -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$dsp -max [expr {0.7 * $dsp_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$dsp -min 0.0 [get_ports {scan_out[*]}]

# RESET PINS
# The reset pins are asynchronous. Each is bounded to its synchronizer's first stage by its
# clock's period, and the removal check is dropped because release is synchronized there.
proc register_pins {pattern port} {
    set pins {}
    foreach cell [all_registers -cells] {
        if {![regexp $pattern [get_full_name $cell]]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq $port} {
                lappend pins $pin
            }
        }
    }
    if {![llength $pins]} {
        error "no register pin $port matches $pattern"
    }
    return $pins
}

# The pins also get a zero input delay on their synchronizer's clock, only so that check_setup
# sees them clocked; the bounds below are what times them.
set_input_delay 0.0 -clock clk_dsp [get_ports rst_dsp_n]
set_input_delay 0.0 -clock clk_bb [get_ports rst_bb_n]
set_input_delay 0.0 -clock clk_cfg [get_ports rst_cfg_n]

set dsp_reset_sync [register_pins {u_dsp_sync[./]stage} RESET_B]
# rst_dsp_n reaches both stages within a clk_dsp period
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports rst_dsp_n] -to $dsp_reset_sync
# no removal check, the synchronizer releases it
set_false_path -hold -from [get_ports rst_dsp_n] -to $dsp_reset_sync

set dsp_stop_sync [register_pins {u_stop_sync[./]meta} D]
# rst_dsp_n reaches the table-stop synchronizer within a clk_dsp period
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports rst_dsp_n] -to $dsp_stop_sync
# no hold check into a synchronizer's first stage
set_false_path -hold -from [get_ports rst_dsp_n] -to $dsp_stop_sync

set bb_reset_sync [register_pins {u_bb_sync[./]stage} RESET_B]
# rst_bb_n reaches its first stage within a clk_bb period
set_max_delay $bb_period -ignore_clock_latency -from [get_ports rst_bb_n] -to $bb_reset_sync
# no removal check, the synchronizer releases it
set_false_path -hold -from [get_ports rst_bb_n] -to $bb_reset_sync

set cfg_reset_sync [register_pins {u_cfg_sync[./]stage} RESET_B]
# rst_cfg_n reaches its first stage within a clk_cfg period
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports rst_cfg_n] -to $cfg_reset_sync
# no removal check, the synchronizer releases it
set_false_path -hold -from [get_ports rst_cfg_n] -to $cfg_reset_sync

# MODEM CROSSING
# Gray write pointers and the stall flags reach clk_qtr through two-flop synchronizers, and a FIFO
# word is read only after its pointer has crossed, so the storage is held while clk_qtr reads it.
# Each path is bounded by the clk_bb period with clock latency ignored, and has no hold check.
set bb_to_qtr [concat [register_pins {u_wr_to_rd[./]meta} D] [register_pins {g_stall.*u_sync[./]meta} D]]
# write pointers and stall flags into their synchronizers
set_max_delay $bb_period -ignore_clock_latency -from [get_clocks clk_bb] -to $bb_to_qtr
# no hold check into a synchronizer's first stage
set_false_path -hold -from [get_clocks clk_bb] -to $bb_to_qtr

set fifo_storage [register_pins {u_fifo[./]memory} CLK]
# FIFO storage read on clk_qtr after its pointer crossed
set_max_delay $bb_period -ignore_clock_latency -from $fifo_storage -to [get_clocks clk_qtr]
# no hold check, the word is held while read
set_false_path -hold -from $fifo_storage -to [get_clocks clk_qtr]

set fifo_read_reset [register_pins {u_rd_reset[./]meta} D]
# modem reset into the read side's synchronizer, which asserts and releases the read side on clk_qtr
set_max_delay $bb_period -ignore_clock_latency -from [get_clocks clk_bb] -to $fifo_read_reset
# no hold check into a synchronizer's first stage
set_false_path -hold -from [get_clocks clk_bb] -to $fifo_read_reset

set qtr_to_bb [concat [register_pins {u_rd_to_wr[./]meta} D] [register_pins {u_rd_alive[./]meta} D]]
# read pointers and read reset state into their synchronizers
set_max_delay $qtr_period -ignore_clock_latency -from [get_clocks clk_qtr] -to $qtr_to_bb
# no hold check into a synchronizer's first stage
set_false_path -hold -from [get_clocks clk_qtr] -to $qtr_to_bb

# DSP reset into the modem reset synchronizer
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks clk_dsp] -to $bb_reset_sync
# no removal check, the synchronizer releases it
set_false_path -hold -from [get_clocks clk_dsp] -to $bb_reset_sync

# CONTROL CROSSING
# The request crosses into clk_qtr through a synchronizer, and the held address, data and write
# flag stay still from before the request rises until the acknowledge has returned.
set cfg_request [register_pins {u_request_sync[./]meta} D]
# control request into its synchronizer
set_max_delay $cfg_period -ignore_clock_latency -from [get_clocks clk_cfg] -to $cfg_request
# no hold check into a synchronizer's first stage
set_false_path -hold -from [get_clocks clk_cfg] -to $cfg_request

set cfg_held [register_pins {u_ctrl_if[./]bus_(addr|wdata|write)} CLK]
# held address, data and write flag read on clk_qtr
set_max_delay $cfg_period -ignore_clock_latency -from $cfg_held -to [get_clocks clk_qtr]
# no hold check, they stay still during the access
set_false_path -hold -from $cfg_held -to [get_clocks clk_qtr]

# The done flag and the interrupt return through synchronizers, and the read data is held from
# before done rises until the request falls, so cfg_rdata samples it still.
set qtr_to_cfg [concat [register_pins {u_ack_sync[./]meta} D] [register_pins {u_irq_sync[./]meta} D]]
# done flag and interrupt into their synchronizers
set_max_delay $qtr_period -ignore_clock_latency -from [get_clocks clk_qtr] -to $qtr_to_cfg
# no hold check into a synchronizer's first stage
set_false_path -hold -from [get_clocks clk_qtr] -to $qtr_to_cfg

set qtr_held [register_pins {u_ctrl_if[./]read_data} CLK]
# held read data sampled into cfg_rdata on clk_cfg
set_max_delay $qtr_period -ignore_clock_latency -from $qtr_held -to [get_clocks clk_cfg]
# no hold check, the data stays still until the request falls
set_false_path -hold -from $qtr_held -to [get_clocks clk_cfg]

set dsp_alive_sync [register_pins {u_dsp_alive[./]meta} D]
# released DSP reset into its synchronizer on clk_cfg, which changes dsp_alive only on clk_cfg edges
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks clk_dsp] -to $dsp_alive_sync
# no hold check into a synchronizer's first stage
set_false_path -hold -from [get_clocks clk_dsp] -to $dsp_alive_sync

# SCAN LINKS
# scan_en is low in this mode, so no scan flop selects its SCD input. A chain link between the
# modem or control clock and a DSP clock, or between those two, carries no functional data here,
# and the shift mode times every link on clk_dsp. Each link is still a crossing between
# asynchronous clocks, so it keeps a bound of the capturing clock's period with clock latency
# ignored, and no hold check. The links are named by their capturing pins, since an exception
# through thousands of pins makes every timing tag slow to print.
proc scan_data_of {clocks} {
    get_pins -of_objects [all_registers -cells -clock [get_clocks $clocks]] -filter "lib_pin_name == SCD"
}
# Scan flops exist from the scan stage on; the synthesized netlist has none.
set dsp_clocks {clk_dsp clk_half clk_qtr}
if {[llength [scan_data_of {clk_dsp clk_half clk_qtr clk_bb clk_cfg}]]} {
    set dsp_scan_data [scan_data_of $dsp_clocks]
    # modem and control links into DSP scan flops
    set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks {clk_bb clk_cfg}] -to $dsp_scan_data
    # no hold check between asynchronous clocks
    set_false_path -hold -from [get_clocks {clk_bb clk_cfg}] -to $dsp_scan_data

    set bb_scan_data [scan_data_of clk_bb]
    # DSP links into modem scan flops
    set_max_delay $bb_period -ignore_clock_latency -from [get_clocks $dsp_clocks] -to $bb_scan_data
    # no hold check between asynchronous clocks
    set_false_path -hold -from [get_clocks $dsp_clocks] -to $bb_scan_data

    set cfg_scan_data [scan_data_of clk_cfg]
    # DSP and modem links into control scan flops
    set_max_delay $cfg_period -ignore_clock_latency -from [get_clocks [concat $dsp_clocks clk_bb]] -to $cfg_scan_data
    # no hold check between asynchronous clocks
    set_false_path -hold -from [get_clocks [concat $dsp_clocks clk_bb]] -to $cfg_scan_data
}
