# Run as: SEARCH_NETLIST=build/search_synth/search.v openroad -no_init -exit scripts/search_timing.tcl
# An estimate: no placement, ideal clock, no uncertainty, Metal3 wires from repair_design only.
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $lib_dir/lef/sg13g2_tech.lef
read_lef $lib_dir/lef/sg13g2_stdcell.lef
read_liberty $lib_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(SEARCH_NETLIST)
link_design cll_search

create_clock -name clk_half -period 11.574 [get_ports clk]
set_load 0.01 [all_outputs]
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5

# Buffering for fanout and slew only, without sizing for timing
repair_design

report_checks -path_delay max -format end -group_path_count 12
report_wns
report_tns
puts "PRODUCTS"
report_checks -path_delay max -format end -group_path_count 3 \
    -to [get_pins -hierarchical {*product_re* *partial_re* *energy_term*} -filter "direction == input"]
puts "SCORE UNIT"
report_checks -path_delay max -format end -group_path_count 3 \
    -to [get_pins -hierarchical {*best_* *work* *low_* *term_* *operand*} -filter "direction == input"]
report_checks -path_delay max -format full -group_path_count 1
