set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# Crossings between the DSP clocks and clk_bb or clk_cfg are bounded by set_max_delay, so the
# timer's note that their periods have no common multiple says nothing.
suppress_msg 1010

# CORNER
# One corner per session, because with several corners loaded the generated clocks' latencies
# are mixed between them.
set corner [setting FLAT_CORNER slow]
set corners [dict create \
    slow [dict create name slow_1p08V_125C cells sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C] \
    fast [dict create name fast_1p32V_m40C cells sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C]]
if {![dict exists $corners $corner]} {
    fail "unknown corner $corner, expected slow or fast"
}
set corner_name [dict get $corners $corner name]
set libraries [list \
    $platform_dir/lib/[dict get $corners $corner cells].lib \
    $sram_dir/lib/${sram_master}_[dict get $corners $corner sram].lib]

# INPUTS
# Netlists and parasitics come from the sign-off runs of both levels. A SPEF given as none is
# not read, and every report then says so.
set mode [setting FLAT_MODE func]
set sdc $project_dir/flow/cll_top.$mode.sdc
set carrier_sdc [setting CARRIER_SDC $project_dir/flow/cll_carrier.$mode.sdc]
set top_run [setting TOP_RUN $project_dir/build/signoff/cll_top]
set carrier_run [setting CARRIER_RUN $project_dir/build/signoff/cll_carrier]
set top_netlist [setting TOP_NETLIST $top_run/layout/final.v]
set carrier_netlist [setting CARRIER_NETLIST $carrier_run/layout/final.v]
set top_spef [setting TOP_SPEF $top_run/parasitics/$corner_name.spef]
set carrier_spef [setting CARRIER_SPEF $carrier_run/parasitics/$corner_name.spef]

set inputs [concat $libraries [list $sdc $carrier_sdc $top_netlist $carrier_netlist]]
foreach spef [list $top_spef $carrier_spef] {
    if {$spef ne "none"} {
        lappend inputs $spef
    }
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}

puts "flat design cll_top, mode $mode, corner $corner_name"
puts "netlist cll_top from $top_netlist"
puts "netlist cll_carrier from $carrier_netlist"

# LIBRARIES AND NETLISTS
# The carrier's own netlist is read instead of its Liberty view, so that its registers and
# clock tree are timed in place. All four instances share the one module.
foreach library $libraries {
    read_liberty $library
}
read_verilog $carrier_netlist
read_verilog $top_netlist
link_design cll_top

set unlinked {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
        lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] instances without a library cell, first [lindex $unlinked 0]"
}

set carriers [lsort [lmap carrier [get_cells -filter "ref_name == cll_carrier" *] {get_full_name $carrier}]]
if {$carriers ne {u_carrier0 u_carrier1 u_carrier2 u_carrier3}} {
    fail "carrier instances are {$carriers}, expected u_carrier0 to u_carrier3"
}

# A database from before clock tree synthesis gives propagated latencies of unbuffered clock
# nets, which are far from the built tree's.
if {![llength [get_cells -quiet clkbuf*]]} {
    puts "note: cll_top holds no clock tree buffer (clkbuf*), so its clocks are propagated through unbuffered nets"
}
if {![llength [get_cells -quiet u_carrier0/clkbuf*]]} {
    puts "note: cll_carrier holds no clock tree buffer (clkbuf*), so its clocks are propagated through unbuffered nets"
}

# PARASITICS
# Sign-off writes the SPEF of a flat layout with the divider |, because its names hold slashes.
# read_spef maps that divider to the netlist's and escapes the slashes, so the names match the
# escaped ones of the netlist.
if {$top_spef ne "none"} {
    read_spef $top_spef
    puts "parasitics cll_top from $top_spef"
} else {
    puts "note: no parasitics read for cll_top, its nets carry pin loads only"
}
if {$carrier_spef ne "none"} {
    foreach carrier $carriers {
        read_spef -path $carrier $carrier_spef
    }
    puts "parasitics $carriers from $carrier_spef"
} else {
    puts "note: no parasitics read for cll_carrier, its nets carry pin loads only"
}

if {$top_spef ne "none" && $carrier_spef ne "none"} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "unread parasitic annotation report: $annotation"
    }
    # A driver whose net has no load (a clock tree's dummy loads, unread outputs) carries no timing,
    # and sign-off's SPEF leaves such nets out. Every other unannotated driver fails.
    set loaded {}
    set dangling 0
    foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
        set name [string trim $name]
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            fail "unannotated driver $name is neither a pin nor a port"
        }
        set loads {}
        if {$net ne "" && $net ne "NULL"} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        }
        if {[llength $loads]} {
            lappend loaded $name
        } else {
            incr dangling
        }
    }
    if {$dangling + [llength $loaded] != $unannotated + $partial} {
        fail "parasitic annotation report lists [expr {$dangling + [llength $loaded]}] drivers, its count says [expr {$unannotated + $partial}]"
    }
    if {$dangling} {
        puts "note: $dangling drivers without parasitics drive no load (dummy loads, unread outputs)"
    }
    if {[llength $loaded]} {
        fail "[llength $loaded] drivers with loads have no or partial parasitics, first [lindex $loaded 0]"
    }
}

# CONSTRAINTS
# The mode's SDC holds scan_en and test_mode by case analysis. The port budgets count from the
# mean register arrival once the tree is built, as in sign-off.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc: $message"
}

# CARRIER EXCEPTIONS
# The carrier's own SDC holds the neighbour cancellation's two-cycle paths inside clk_dsp, each
# with its written reason and bench probe. The top's SDC does not reach inside the carriers, so its
# block from the heading NEIGHBOUR CANCELLATION on is read again with each carrier as the current
# instance, where its cell names resolve as in the carrier's own sign-off. Each multicycle path
# must find registers in every carrier.
if {$mode eq "func"} {
    set handle [open $carrier_sdc]
    set text [read $handle]
    close $handle
    set start [string first "# NEIGHBOUR CANCELLATION" $text]
    if {$start < 0} {
        fail "$carrier_sdc: no NEIGHBOUR CANCELLATION block"
    }
    set block [string range $text $start end]
    set exceptions [regexp -all {(?n)^set_multicycle_path } $block]
    if {$exceptions == 0} {
        fail "$carrier_sdc: no multicycle path in the NEIGHBOUR CANCELLATION block"
    }
    set carriers [lmap cell [get_cells -filter "ref_name == cll_carrier" *] {get_full_name $cell}]
    if {[llength $carriers] != 4} {
        fail "expected four cll_carrier instances, found [llength $carriers]"
    }
    foreach carrier $carriers {
        current_instance $carrier
        if {[catch {namespace eval :: $block} message]} {
            current_instance
            fail "$carrier_sdc in $carrier: $message"
        }
        foreach name {export_registers} {
            if {![info exists ::$name] || [llength [set ::$name]] == 0} {
                current_instance
                fail "$carrier_sdc in $carrier: $name matches no register"
            }
            unset ::$name
        }
        current_instance
    }
    puts "carrier exceptions: $exceptions multicycle paths of $carrier_sdc in [join $carriers { }]"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
