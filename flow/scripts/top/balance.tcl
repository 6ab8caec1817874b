# TOP TREE BALANCE
# Targets at the slow corner, by late arrival: each carrier's pins plus the carrier's own mean tree
# delay (from its timing view's session) and the top's registers all meet at one time T for the three
# DSP clocks. The six branches (carriers' pins and top registers, per DSP clock) are padded where
# they branch, not only at their roots: each tree net gets sg13g2_buf_8 stages (about 0.1 ns each)
# until the latest sink below it meets T. Padding only at a branch's root left the clk_dsp
# registers beside u_carrier0 and u_carrier1, which the tree reaches through long leaf wires, 0.9 ns
# behind the rest of their branch (cll_top clock tree 1, second pass).
set internal [dict create]
set view_clock [open $abstract_dir/cll_carrier_clock_slow.txt]
while {[gets $view_clock line] >= 0} {
    dict set internal {*}$line
}
close $view_clock

# A sink's time: a register's clock pin arrival, or a carrier's clock pin arrival plus that carrier
# clock's mean tree delay inside the carrier.
proc sink_time {pin} {
    global internal
    set time [get_property $pin arrival_max_rise]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "cll_carrier"} {
        set time [expr {$time + [dict get $internal [get_property $pin lib_pin_name]]}]
    }
    return $time
}

# The tree below a net: its buffers' nets are its children, every other input is a sink. CTS dummy
# loads (no output net) and the scan clock muxes' clk_dsp inputs, which the functional mode
# disables, are not sinks. Selecting the top's registers by clock instead would count clk_half and
# clk_qtr registers as clk_dsp ones too (the master clock passes the swallowing gates).
proc walk_tree {net} {
    global latest children sinks_of
    set name [get_full_name $net]
    set late {}
    set kids {}
    set sinks {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        if {[string match sg13g2_buf_* $ref] || [string match sg13g2_inv_* $ref]} {
            # CTS dummy loads leave their output unconnected.
            set child NULL
            foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    set child [$iterm getNet]
                }
            }
            if {$child eq "NULL"} continue
            set child [get_nets [$child getName]]
            set time [walk_tree $child]
            if {$time eq {}} continue
            lappend kids [get_full_name $child]
            lappend sinks {*}[dict get $sinks_of [get_full_name $child]]
        } elseif {[string match sg13g2_mux2* $ref]} {
            continue
        } else {
            set time [sink_time $pin]
            lappend sinks $pin
        }
        set late [expr {$late eq {} ? $time : max($late, $time)}]
    }
    dict set latest $name $late
    dict set children $name $kids
    dict set sinks_of $name $sinks
    return $late
}

proc walk_branches {} {
    global branch_nets latest children sinks_of
    set latest [dict create]
    set children [dict create]
    set sinks_of [dict create]
    # Pin properties are read without a timing update, so one is forced first.
    sta::worst_slack_cmd max
    foreach key [dict keys $branch_nets] {
        walk_tree [get_nets [[dict get $branch_nets $key] getName]]
    }
}

proc branch_report {label} {
    global branch_nets sinks_of
    foreach key [dict keys $branch_nets] {
        set times [lmap pin [dict get $sinks_of [[dict get $branch_nets $key] getName]] {sink_time $pin}]
        set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
        puts [format "%s %-14s sinks %4d min %.3f mean %.3f max %.3f" $label $key [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
}

# Top-down: a net gets the stages that the latest sink below it still needs, less what its
# ancestors got, rounded down so that no sink is pushed past T. The stages go in front of the net's
# driver and beside it, so the driver still drives its own wire: stages put at the far end of a
# long tree wire, where the legalizer then moved them, added up to 2 ns each.
set pad_step 0.10
# insert_buffer takes its location in microns, odb gives database units.
proc microns {point} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value $point {expr {double($value) / $dbu}}]
}
proc pad_tree {name given} {
    global latest children target pad_step balance_cells
    set need [expr {$target - [dict get $latest $name] - $given}]
    set count [expr {int(($need + 0.03) / $pad_step)}]
    if {$count > 0} {
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets $name] -filter "direction == output"]]
        set input [get_pins -of_objects $driver -filter "direction == input"]
        set location [microns [[sta::sta_to_db_inst $driver] getLocation]]
    }
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $input -location $location -buffer_name tree_pad
        incr balance_cells
    }
    set given [expr {$given + max(0, $count) * $pad_step}]
    foreach child [dict get $children $name] {
        pad_tree $child $given
    }
    # A register that shares its leaf with a later one gets stages of its own beside it.
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        if {[string match sg13g2_buf_* $ref] || [string match sg13g2_inv_* $ref] || [string match sg13g2_mux2* $ref]} {
            continue
        }
        set count [expr {int(($target - [sink_time $pin] - $given + 0.03) / $pad_step)}]
        if {$ref eq "cll_carrier"} {
            # Beside the carrier's pin, in the rows above its north edge.
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set location [microns [list [$box xMin] [expr {[$box yMax] + 4 * [[ord::get_db_block] getDbUnitsPerMicron]}]]]
        } else {
            set location [microns [[sta::sta_to_db_inst $cell] getLocation]]
        }
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location $location -buffer_name sink_pad
            incr balance_cells
        }
    }
}

# The planned carrier tree that the earlier stages set on the carriers' clock pins is taken off.
unset_clock_latency [get_pins -of_objects $carriers -filter "is_clock"]

walk_branches
branch_report "before balance:"
set target [tcl::mathfunc::max {*}[lmap key [dict keys $branch_nets] {
    dict get $latest [[dict get $branch_nets $key] getName]
}]]
puts [format "tree target T %.3f ns" $target]
for {set round 0} {$round < 3} {incr round} {
    set before $balance_cells
    foreach key [dict keys $branch_nets] {
        pad_tree [[dict get $branch_nets $key] getName] 0.0
    }
    puts "balance round $round: [expr {$balance_cells - $before}] stages"
    detailed_placement
    estimate_parasitics -placement
    walk_branches
    branch_report "after round $round:"
    if {$balance_cells == $before} break
}
