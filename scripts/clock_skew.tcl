# The insertion and skew targets are functional, so the func SDC is always read.
set ::env(FLAT_MODE) func
source [file join [file dirname [info script]] open_flat.tcl]
source [file join [file dirname [info script]] flat_clocks.tcl]

set insertion_limit 4.6
set skew_limit 0.6
set crossing_limit 0.6
set window_limit 0.15
set misses {}

proc ns {value} {
    return [format %.3f $value]
}

# CLOCK SINKS
# Every register and SRAM clock pin is a sink. all_registers leaves out the three swallowing
# gates, which are inner nodes of the tree. The arrivals are read from the timing graph, so the
# timer is brought up to date first.
sta::worst_slack_cmd max
set early {}
set late {}
set register_of {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    dict set register_of [get_full_name [$pin instance]] $name
    set pin_late [pin_arrivals $pin max]
    set pin_early [pin_arrivals $pin min]
    if {![dict size $pin_late] || ![dict size $pin_early]} {
        lappend unclocked $name
        continue
    }
    dict for {clock time} $pin_late {
        if {![dict exists $pin_early $clock]} {
            lappend unclocked $name
            continue
        }
        dict set late $clock $name $time
        dict set early $clock $name [dict get $pin_early $clock]
    }
}
if {[llength $unclocked]} {
    lappend misses "[llength $unclocked] sinks with no clock arrival, first [lindex $unclocked 0]"
}
foreach clock {clk_dsp clk_half clk_qtr clk_bb clk_cfg} {
    if {![dict exists $late $clock]} {
        fail "$clock reaches no register"
    }
}
foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
    if {![dict exists $register_of [get_full_name $sram]]} {
        fail "SRAM [get_full_name $sram] has no clocked sink pin"
    }
}

# INSERTION AND SKEW
# Skew is the spread of arrivals on one side, so that the derates of the two sides do not add
# to it.
puts ""
puts [format "%-9s %6s %10s %10s %10s  %s" clock sinks insertion skew_late skew_early "latest sink"]
foreach clock [lsort [dict keys $late]] {
    set latest ""
    set insertion -1e9
    dict for {pin time} [dict get $late $clock] {
        if {$time > $insertion} {
            set insertion $time
            set latest $pin
        }
    }
    set late_times [dict values [dict get $late $clock]]
    set early_times [dict values [dict get $early $clock]]
    set late_skew [expr {[tcl::mathfunc::max {*}$late_times] - [tcl::mathfunc::min {*}$late_times]}]
    set early_skew [expr {[tcl::mathfunc::max {*}$early_times] - [tcl::mathfunc::min {*}$early_times]}]
    puts [format "%-9s %6d %10.3f %10.3f %10.3f  %s" $clock [llength $late_times] $insertion $late_skew $early_skew $latest]
    if {$insertion > $insertion_limit} {
        lappend misses "$clock insertion [ns $insertion] ns at $latest, limit $insertion_limit ns"
    }
    set skew [expr {max($late_skew, $early_skew)}]
    dict set clock_skew $clock $skew
    if {$skew > $skew_limit} {
        lappend misses "$clock skew [ns $skew] ns, limit $skew_limit ns"
    }
}

# CROSSING FLOPS
# Each endpoint of a path between two of the DSP clocks is paired with every register of the
# launch clock in its fan-in. The skew is the capture arrival less the launch arrival, late side.
puts ""
puts [format "%-9s %-9s %6s %10s %10s  %s" launch capture pairs most_negative most_positive "worst pair"]
set dsp_clocks {clk_dsp clk_half clk_qtr}
set all_pairs 0
foreach launch $dsp_clocks {
    foreach capture $dsp_clocks {
        if {$launch eq $capture} continue
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1]
        set pairs 0
        set lowest ""
        set highest ""
        foreach end $ends {
            set end_instance [get_full_name [[get_property $end endpoint] instance]]
            if {![dict exists $register_of $end_instance]} continue
            set capture_pin [dict get $register_of $end_instance]
            if {![dict exists $late $capture $capture_pin]} continue
            set capture_time [dict get $late $capture $capture_pin]
            foreach start [get_fanin -to [get_property $end endpoint] -startpoints_only -flat -trace_arcs enabled] {
                set launch_pin [get_full_name $start]
                if {![dict exists $late $launch $launch_pin]} continue
                set skew [expr {$capture_time - [dict get $late $launch $launch_pin]}]
                incr pairs
                incr all_pairs
                if {$lowest eq "" || $skew < [lindex $lowest 0]} {
                    set lowest [list $skew $launch_pin $capture_pin]
                }
                if {$highest eq "" || $skew > [lindex $highest 0]} {
                    set highest [list $skew $launch_pin $capture_pin]
                }
            }
        }
        if {!$pairs} {
            puts [format "%-9s %-9s %6d %10s %10s" $launch $capture 0 - -]
            continue
        }
        set worst [expr {abs([lindex $lowest 0]) > abs([lindex $highest 0]) ? $lowest : $highest}]
        dict set crossing_worst $launch $capture [list $pairs $worst]
        puts [format "%-9s %-9s %6d %10.3f %10.3f  %s to %s" $launch $capture $pairs [lindex $lowest 0] \
            [lindex $highest 0] [lindex $worst 1] [lindex $worst 2]]
        foreach extreme [lsort -unique [list $lowest $highest]] {
            if {abs([lindex $extreme 0]) > $crossing_limit} {
                lappend misses "$launch to $capture skew [ns [lindex $extreme 0]] ns from [lindex $extreme 1] to [lindex $extreme 2], limit $crossing_limit ns"
            }
        }
    }
}
if {!$all_pairs} {
    fail "no register pair between the DSP clocks"
}

# CARRIER CLOCK PINS
# Each pin is taken at the earliest leaf load of its net inside the carrier (flat_clocks.tcl).
puts ""
puts [format "%-11s %10s %10s %10s %10s" carrier clk_dsp clk_half clk_qtr window]
foreach carrier $carriers {
    set times {}
    foreach clock $dsp_clocks {
        set first [carrier_pin_arrival $carrier $clock]
        if {$first eq ""} {
            lappend misses "$carrier/$clock has no clocked load inside the carrier"
            continue
        }
        lappend times $first
    }
    if {[llength $times] < [llength $dsp_clocks]} {
        puts [format "%-11s %10s" $carrier "no arrival"]
        continue
    }
    set window [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts [format "%-11s %10.3f %10.3f %10.3f %10.3f" $carrier {*}$times $window]
    if {$window > $window_limit} {
        lappend misses "$carrier clock pins [ns $window] ns apart, limit $window_limit ns"
    }
}

# CROSSING TABLE
# One row per ordered pair of DSP clocks, at the pair of flops with the largest skew either way,
# beside the skew within each of the two clocks. It repeats figures judged above and adds no miss.
proc flop {pin} {
    return [regsub {/[^/]+$} $pin ""]
}

proc report_crossing_table {} {
    global clock_skew crossing_worst dsp_clocks crossing_limit corner_name
    puts ""
    puts "crossing skew at the DSP clock crossing flops, $corner_name, limit $crossing_limit ns"
    puts [format "%-9s %-9s %6s %8s %11s %12s %-7s  %s" launch capture pairs skew launch_skew capture_skew result "launching flop -> capturing flop"]
    foreach launch $dsp_clocks {
        foreach capture $dsp_clocks {
            if {$launch eq $capture} continue
            set within [list [dict get $clock_skew $launch] [dict get $clock_skew $capture]]
            if {![dict exists $crossing_worst $launch $capture]} {
                puts [format "%-9s %-9s %6d %8s %11.3f %12.3f %-7s" $launch $capture 0 - {*}$within "no pair"]
                continue
            }
            lassign [dict get $crossing_worst $launch $capture] pairs worst
            lassign $worst skew launch_pin capture_pin
            set result [expr {abs($skew) > $crossing_limit ? "over" : "met"}]
            puts [format "%-9s %-9s %6d %8.3f %11.3f %12.3f %-7s  %s -> %s" $launch $capture $pairs $skew {*}$within \
                $result [flop $launch_pin] [flop $capture_pin]]
        }
    }
}

report_crossing_table

# VERDICT
puts ""
foreach miss $misses {
    puts "FAIL $corner_name $miss"
}
if {[llength $misses]} {
    exit 1
}
puts "PASS clock skew and insertion $corner_name"
