set level $::env(FLOW_LEVEL)
set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir $project_dir/build/$level
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set abstract_dir $project_dir/build/cll_carrier/views
file mkdir $build_dir

# Insertion delay that the carrier's own tree is given until it is built
set planned_carrier_tree 1.5

# LIBRARY VIEWS
proc read_libraries {} {
    global level platform_dir sram_dir sram_master abstract_dir

    define_corners slow fast
    read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner slow $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
    read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty -corner fast $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib
    if {$level eq "cll_top"} {
        read_liberty -corner slow $abstract_dir/cll_carrier_slow.lib
        read_liberty -corner fast $abstract_dir/cll_carrier_fast.lib
    }
}

proc read_physical {} {
    global level platform_dir sram_dir sram_master abstract_dir

    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram_master.lef
    if {$level eq "cll_top"} {
        read_lef $abstract_dir/cll_carrier.lef
    }
}

# STAGE INPUT
# A netlist is linked flat, so instance names keep their unit as a prefix (u_loop_filter/...).
proc open_stage {input} {
    global level platform_dir project_dir

    read_libraries
    if {[file extension $input] eq ".v"} {
        read_physical
        read_verilog $input
        link_design $level
    } else {
        read_db $input
    }
    source $platform_dir/setRC.tcl
    if {$level eq "cll_top"} {
        source $project_dir/flow/scripts/top/estimate.tcl
    }
    read_flow_sdc
}

# FLOW CONSTRAINTS
# The flow reads the functional SDC and then frees scan_en, so that the shift paths are timed and
# repaired too. Sign-off holds scan_en by case analysis in each mode.
proc read_flow_sdc {} {
    global level project_dir planned_carrier_tree abstract_dir

    read_sdc $project_dir/flow/$level.func.sdc
    unset_case_analysis [get_ports scan_en]

    # scan_en then needs a bound of its own: it must settle at every scan flop within a shift period,
    # whatever the flop's functional clock.
    set_input_delay 0.0 -clock [get_clocks clk_dsp] [get_ports scan_en]
    set_max_delay 20.0 -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]

    # Views written before the carrier's tree carry the planned tree from the clock pin, while the
    # top's own registers are still on ideal clocks. The top's tree will be balanced to the
    # carriers' registers, so until it is built the planned tree is taken back at the carriers'
    # clock pins. Views of a built carrier (those with the clock tree file) give their tree as
    # clock tree path arcs, which the timer already leaves out on an ideal clock, so they take
    # nothing back: taking 1.5 ns more made the exports sum read -0.044 ns at placement and
    # -1.65 ns once the top's tree was built.
    if {$level eq "cll_top" && ![llength [get_cells -quiet clkbuf*]]
        && ![file exists $abstract_dir/cll_carrier_clock_slow.txt]} {
        set carriers [get_cells -filter "ref_name == cll_carrier" *]
        set_clock_latency [expr {-$planned_carrier_tree}] [get_pins -of_objects $carriers -filter "is_clock"]
    }
}

proc save_stage {name} {
    global build_dir

    write_db $build_dir/$name.odb
}

# BUFFER CHAINS
# repair_timing strings rebuffer cells one after another on some paths (eighteen to twenty-five
# sg13g2_buf_1 in a row, 1.9 to 2.5 ns, on the carrier's cancellation at placement), and leaves them
# when the path it worked on moves. Every run of three or more, each driving only the next, is taken
# out while the design is unrouted; the routed ECO does the same by hand on failing paths.
proc chain_buffer {inst} {
    if {$inst eq "NULL" || ![string match *rebuffer* [$inst getName]]} {
        return 0
    }
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc buffer_pins {inst} {
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    return [list $input $output]
}

# The only load of a buffer's output net, or NULL.
proc single_load {inst} {
    lassign [buffer_pins $inst] input output
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return NULL
    }
    set loads [lsearch -all -inline -not [$net getITerms] $output]
    if {[llength $loads] != 1} {
        return NULL
    }
    return [[lindex $loads 0] getInst]
}

proc remove_buffer_chains {} {
    set block [ord::get_db_block]
    set chained {}
    foreach inst [$block getInsts] {
        if {![chain_buffer $inst]} continue
        # Start at a run's end: a chain buffer whose load is not one.
        if {[chain_buffer [single_load $inst]]} continue
        set run [list $inst]
        set current $inst
        while 1 {
            lassign [buffer_pins $current] input output
            set net [$input getNet]
            if {$net eq "NULL"} break
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {![chain_buffer $driver] || [single_load $driver] ne $current} break
            lappend run $driver
            set current $driver
        }
        if {[llength $run] >= 3} {
            lappend chained {*}[lmap member $run {$member getName}]
        }
    }
    puts "buffer chains: [llength $chained] rebuffer cells removed"
    # remove_buffers with no argument strips every buffer, the clock tree too.
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
}
