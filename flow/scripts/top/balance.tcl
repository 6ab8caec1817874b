# TOP TREE BALANCE
# Targets at the slow corner, by late arrival: each carrier's pins plus the carrier's own mean tree
# delay (from its timing view's session) and the top's registers all meet at one time T for the three
# DSP clocks. Branches that arrive early get buffers at their root, about 0.12 ns each, until they
# are within 60 ps of T.
set internal [dict create]
set view_clock [open $abstract_dir/cll_carrier_clock_slow.txt]
while {[gets $view_clock line] >= 0} {
    dict set internal {*}$line
}
close $view_clock

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc register_clock_pins {clock} {
    lmap pin [get_pins [all_registers -clock [get_clocks $clock] -clock_pins]] {
        expr {[get_property [get_cells -of_objects $pin] ref_name] eq "cll_carrier" ? [continue] : $pin}
    }
}

proc branch_arrivals {} {
    global internal carriers
    # Pin properties are read without a timing update, so one is forced first.
    sta::worst_slack_cmd max
    set arrivals {}
    foreach name {dsp half qtr} {
        set pins [get_pins -of_objects $carriers -filter "lib_pin_name == clk_$name"]
        dict set arrivals carrier_$name [expr {[mean_arrival $pins] + [dict get $internal clk_$name]}]
        dict set arrivals top_$name [mean_arrival [register_clock_pins clk_$name]]
    }
    return $arrivals
}

# The planned carrier tree that the earlier stages set on the carriers' clock pins is taken off.
unset_clock_latency [get_pins -of_objects $carriers -filter "is_clock"]

set arrivals [branch_arrivals]
puts "branch arrival before balance: $arrivals"
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
foreach name {dsp half qtr} {
    for {set round 0} {$round < 6} {incr round} {
        set gap [expr {$target - [dict get [branch_arrivals] carrier_$name]}]
        if {$gap < 0.06} break
        for {set count 0} {$count < max(1, int($gap / 0.13))} {incr count} {
            insert_buffer -buffer_cell sg13g2_buf_8 -net [[dict get $branch_nets carrier_$name] getName] -buffer_name carrier_balance
            incr balance_cells
        }
        estimate_parasitics -placement
    }
    for {set round 0} {$round < 6} {incr round} {
        set gap [expr {$target - [dict get [branch_arrivals] top_$name]}]
        if {$gap < 0.06} break
        for {set count 0} {$count < max(1, int($gap / 0.13))} {incr count} {
            insert_buffer -buffer_cell sg13g2_buf_8 -net [[dict get $branch_nets register_$name] getName] -buffer_name register_balance
            incr balance_cells
        }
        estimate_parasitics -placement
    }
}
puts "branch arrival after balance: [branch_arrivals]"
