set level $::env(FLOW_LEVEL)
set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set abstract_dir $project_dir/build/cll_carrier/views
set database $::env(ECO_DB)
set out $::env(ECO_OUT)

# EXTRACTION
# As sign-off extracts: the kit's nominal rules once, then a copy per corner whose capacitance unit
# carries the rules' spread (1.12 at the slow corner, 0.88 at the fast one). Names in the flat
# layout hold slashes, so the copies use | as the hierarchy divider.
if {$::env(ECO_ROLE) eq "extract"} {
    read_db $database
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $out.raw
    set handle [open $out.raw]
    set text [read $handle]
    close $handle
    if {[string first "*C_UNIT 1 PF" $text] < 0 || [string first "*D_NET" $text] < 0} {
        error "extraction of $database gave no routed net"
    }
    foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
        set handle [open $out.$corner.spef w]
        puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF" "*DIVIDER /" "*DIVIDER |"] \
            [string range $text 0 [string first "*D_NET" $text]-1]]
        puts -nonewline $handle [string range $text [string first "*D_NET" $text] end]
        close $handle
    }
    file delete $out.raw
    exit
}

# ONE MODE AT ONE CORNER
# Each corner is timed in a session of its own, as sign-off does: with two corners loaded, a divided
# clock's latency mixes them, which read clk_qtr hold 40 ps worse at the fast corner.
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set views [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C ${sram_master}_slow_1p08V_125C cll_carrier_slow] \
    typ [list sg13g2_stdcell_typ_1p20V_25C ${sram_master}_typ_1p20V_25C cll_carrier_typ] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C ${sram_master}_fast_1p32V_m55C cll_carrier_fast]]
lassign [dict get $views $corner] cells sram carrier
read_liberty $platform_dir/lib/$cells.lib
read_liberty $sram_dir/lib/$sram.lib
if {$level eq "cll_top"} {
    read_liberty $abstract_dir/$carrier.lib
}
read_db $database
sta::set_path_divider |
read_spef $::env(ECO_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $project_dir/flow/$level.$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

proc ns {seconds} {
    format "%.3f" [expr {$seconds * 1e9}]
}

# SETUP
# Every endpoint within 2 ns, so that a hold mend can see what its setup allows.
set handle [open $out.setup w]
set setup_worst 0.0
set setup_total 0.0
set setup_failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 2.0 -sort_by_slack] {
    set slack [$path slack]
    puts $handle "[get_full_name [$path pin]] [ns $slack] [get_full_name [[[$path path] start_path] pin]]"
    if {$slack < 0} {
        set setup_worst [expr {min($setup_worst, $slack)}]
        set setup_total [expr {$setup_total + $slack}]
        incr setup_failing
    }
}
close $handle

# HOLD
set handle [open $out.hold w]
set hold_worst 0.0
set hold_failing 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0.5 -sort_by_slack] {
    set slack [$path slack]
    puts $handle "[get_full_name [$path pin]] [ns $slack] [get_full_name [[[$path path] start_path] pin]]"
    if {$slack < 0} {
        set hold_worst [expr {min($hold_worst, $slack)}]
        incr hold_failing
    }
}
close $handle

# ELECTRICAL
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set fanout [sta::max_fanout_violation_count]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out.hold.rpt

set handle [open $out.summary w]
puts $handle [format "setup_wns %s setup_tns %s setup_failing %d hold_wns %s hold_failing %d slew %d capacitance %d fanout %d" \
    [ns $setup_worst] [ns $setup_total] $setup_failing [ns $hold_worst] $hold_failing $slew $capacitance $fanout]
close $handle
puts "$mode $corner: [exec cat $out.summary]"
