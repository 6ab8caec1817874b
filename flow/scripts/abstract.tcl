source [file join [file dirname [info script]] open_level.tcl]

# One corner per session: with several loaded, every view takes the slow clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place"}]
set libraries [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib] \
    typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]]
foreach library [dict get $libraries $corner] {
    read_liberty $library
}
read_db $build_dir/$stage.odb
source $platform_dir/setRC.tcl
set ::timing_view 1
set built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
set ::clock_tree_built $built
read_sdc $project_dir/flow/$level.func.sdc

# PARASITICS
# A routed database is extracted as sign-off extracts it: the kit's nominal rules, then a copy whose
# capacitance unit carries the rules' spread at this corner (1.12 slow, 1 typical, 0.88 fast), the
# factors of the top's ECO (corner_timing.tcl). Views of the nominal extraction read the carrier's
# input buffers light at the slow corner. Before routing, wires are estimated and the clocks carry
# the delay that the insertion budget gives the carrier's tree.
set extraction_scale [dict create slow 1.12 typ 1 fast 0.88]
if {[string match 6_* $stage]} {
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $build_dir/${stage}_$corner.nominal.spef
    set handle [open $build_dir/${stage}_$corner.nominal.spef]
    set text [read $handle]
    close $handle
    set first_net [string first "*D_NET" $text]
    if {[string first "*C_UNIT 1 PF" $text] < 0 || $first_net < 0} {
        error "the extraction of $stage has no *C_UNIT 1 PF header or no net"
    }
    set handle [open $build_dir/${stage}_$corner.spef w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $extraction_scale $corner] PF"] \
        [string range $text 0 $first_net-1]]
    puts -nonewline $handle [string range $text $first_net end]
    close $handle
    file delete $build_dir/${stage}_$corner.nominal.spef
    read_spef $build_dir/${stage}_$corner.spef
} else {
    if {!$built} {
        set_clock_latency $planned_carrier_tree [all_clocks]
    }
    estimate_parasitics -placement
}

# INPUT EDGES
# The model's setup, hold, recovery and removal values are scalars, taken at the edge that each
# input has in this session, and the SDC gives the views no driving cell (write_timing_model would
# count its delay into every arc). Data inputs are therefore taken at the edge budget that the
# view's input pins carry as their max_transition, so that the top's repair keeps every edge within
# what the view assumed: at the slow and typical corners, where setup binds, at the budget itself,
# and at the fast corner, where hold binds, at a sharp edge (a sharper edge gives an earlier arrival
# and the larger hold value). A view taken at an ideal edge read u_carrier3/cancel_in[13] 0.34 ns
# better than flat timing, where the top's wire gave a 0.26 ns edge and the carrier's input buffer
# took 0.61 ns. The clock pins are taken at the edge of the top's leaf buffers.
set data_edge [dict create slow 0.45 typ 0.45 fast 0.05]
set clock_edge [dict create slow 0.20 typ 0.15 fast 0.10]
set input_edge_limit 0.45
set clock_ports [get_ports {clk_dsp clk_half clk_qtr}]
set clock_names [lmap port $clock_ports {get_full_name $port}]
set data_ports {}
foreach port [all_inputs] {
    if {[lsearch -exact $clock_names [get_full_name $port]] < 0} {
        lappend data_ports $port
    }
}
set_input_transition [dict get $clock_edge $corner] $clock_ports
set_input_transition [dict get $data_edge $corner] $data_ports

file mkdir $abstract_dir

# CLOCK TREE DELAY
# The top sets its own registers later than each carrier pin by the mean late arrival, and checks
# its crossings against the earliest and the latest. Pin properties do not update the timer, and
# the SDC's port budgets were timed before the parasitics were read, so the timer is updated first.
# The clock ports have no driving cell here, as the top times its own driver into each pin's load.
# The carrier's sign-off drives them with sg13g2_buf_4, which puts about 0.2 ns more on clk_half,
# whose pin carries 0.12 pF.
if {$built} {
    sta::worst_slack_cmd max
    set out [open $abstract_dir/${level}_clock_$corner.txt w]
    foreach clock {clk_dsp clk_half clk_qtr} {
        set times [lmap pin [get_pins [all_registers -clock [get_clocks $clock] -clock_pins]] {
            get_property $pin arrival_max_rise
        }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $out [format "%s %.4f %.4f %.4f" $clock $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        puts [format "carrier tree %s %s: mean %.4f min %.4f max %.4f over %d pins" $clock $corner $mean \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
    }
    close $out
}
write_timing_model -library_name ${level}_$corner -cell_name $level $abstract_dir/${level}_$corner.lib.model

# DERATES
# write_timing_model sets the SDC's derates aside while it times the inputs, so its setup, hold,
# recovery and removal values leave out the 5% on the carrier's own paths, which the top's derates
# do not restore (they act on delay arcs, not on checks). Each input's worst slack to each capture
# clock is read with the derates and again without them, and the difference is added to that
# input's check values for that clock: setup and recovery by the setup slack's difference, hold and
# removal by the hold slack's. Clock-to-output arcs are delays, which the top derates itself.
proc input_slacks {ports delay} {
    set slacks [dict create]
    foreach port $ports {
        foreach clock {clk_dsp clk_half clk_qtr} {
            set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay -group_path_count 1]
            if {[llength $ends]} {
                dict set slacks [get_full_name $port] $clock [get_property [lindex $ends 0] slack]
            }
        }
    }
    return $slacks
}
sta::worst_slack_cmd max
set derated [dict create max [input_slacks $data_ports max] min [input_slacks $data_ports min]]
unset_timing_derate
sta::worst_slack_cmd max
set plain [dict create max [input_slacks $data_ports max] min [input_slacks $data_ports min]]
set corrections [dict create]
foreach delay {max min} {
    dict for {port clocks} [dict get $derated $delay] {
        dict for {clock slack} $clocks {
            if {![dict exists $plain $delay $port $clock]} {
                error "$port to $clock ($delay) has a path with derates and none without"
            }
            set difference [expr {[dict get $plain $delay $port $clock] - $slack}]
            if {$difference < -0.0005} {
                error [format "%s to %s (%s): the derates improve slack by %.4f ns" $port $clock $delay [expr {-$difference}]]
            }
            dict set corrections $port $clock $delay [expr {max(0.0, $difference)}]
        }
    }
}

# The model's pins are written one to a line group: pin("NAME") { ... timing() { related_pin : "CLOCK";
# timing_type : TYPE; rise_constraint(scalar) { values("V"); } ... } }. Each data input gets the edge
# budget as its max_transition (the model gives it the tighter of its loads' own limits), and each
# check value its correction; a line of another shape where these are expected fails the stage.
set handle [open $abstract_dir/${level}_$corner.lib.model]
set lines [split [read $handle] \n]
close $handle
set data_names [lmap port $data_ports {get_full_name $port}]
set out {}
set pin ""
set related ""
set type ""
set limited {}
set corrected 0
foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
        set pin $name
        set related ""
        set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
        set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*"?([a-z_]+)"?\s*;} $line -> name]} {
        set type $name
    }
    if {$pin ne "" && [lsearch -exact $data_names $pin] >= 0} {
        if {[regexp {^(\s*)max_transition\s*:} $line -> indent]} {
            continue
        }
        if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
            lappend out $line
            lappend out "${indent}max_transition : $input_edge_limit;"
            lappend limited $pin
            continue
        }
        if {[regexp {^(\s*)values\("([-0-9.eE+]+)"\);\s*$} $line -> indent value]} {
            if {[regexp {^(setup|recovery)_} $type]} {
                set delay max
            } elseif {[regexp {^(hold|removal)_} $type]} {
                set delay min
            } else {
                error "a scalar value on $pin outside a check ($type): $line"
            }
            if {![dict exists $corrections $pin $related $delay]} {
                error "a $type check on $pin to $related, but no $delay path from it"
            }
            set value [expr {$value + [dict get $corrections $pin $related $delay]}]
            lappend out [format {%svalues("%.5f");} $indent $value]
            incr corrected
            continue
        }
        if {[regexp {values\(} $line]} {
            error "an unread table on data input $pin: $line"
        }
    }
    lappend out $line
}
if {[llength [lsort -unique $limited]] != [llength $data_names]} {
    error "[llength $data_names] data inputs, but [llength [lsort -unique $limited]] given the edge budget"
}
if {!$corrected} {
    error "no check value of the model was corrected for the derates"
}
set handle [open $abstract_dir/${level}_$corner.lib w]
puts -nonewline $handle [join $out \n]
close $handle
file delete $abstract_dir/${level}_$corner.lib.model
set largest 0.0
dict for {port clocks} $corrections {
    dict for {clock pair} $clocks {
        dict for {delay value} $pair {
            set largest [expr {max($largest, $value)}]
        }
    }
}
puts [format "view %s: %d check values corrected for the derates (largest %.4f ns), %d inputs limited to %.2f ns" \
    $corner $corrected $largest [llength $data_names] $input_edge_limit]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
}
