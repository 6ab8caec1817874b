source [file join [file dirname [info script]] .. open_level.tcl]
open_stage $build_dir/2_3_pins.odb

# SUPPLY NETS
# The carriers' TopMetal1 pins are VDD and VSS like the cells' own.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 runs across the whole die and carries the supply pins; TopMetal1 and Metal5 feed the band.
# Metal5 repeats every 37.8 um so that it crosses the channel table's VDD! pins (38.8 um tall).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 37.8 -offset 9.45 -spacing 2.0
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 75.6 -offset 13.6 -spacing 4.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 30.0 -spacing 4.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# CARRIERS
# Only vias: TopMetal2 lands on each carrier's TopMetal1 supply pins wherever it crosses them.
define_pdn_grid -name carriers -macro -cells cll_carrier -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid carriers -layers {TopMetal1 TopMetal2}

# CHANNEL TABLE
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

save_stage 2_4_pdn
