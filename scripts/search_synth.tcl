# Run as: SEARCH_RTL=rtl SEARCH_NETLIST=build/search_synth/search.v yosys -c scripts/search_synth.tcl
set rtl $::env(SEARCH_RTL)
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

yosys read_slang $rtl/cll_pkg.sv $rtl/cll_search_solver.sv $rtl/cll_search.sv --top cll_search

# Kogge-Stone carry trees, as a timing-driven flow would give the wide adders; the stock
# map leaves ripple chains that ABC keeps when they fit its own delay model.
yosys synth -top cll_search -flatten -run :fine
yosys techmap -map +/techmap.v -map +/choices/kogge-stone.v
yosys synth -top cll_search -run fine:

# Register names kept for the timing report
yosys splitnets
yosys rename -wire t:*DFF*
yosys dfflibmap -liberty $liberty
yosys abc -liberty $liberty -D 11574
yosys opt_clean
yosys stat -liberty $liberty
yosys write_verilog -noattr $::env(SEARCH_NETLIST)
