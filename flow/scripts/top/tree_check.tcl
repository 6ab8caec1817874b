source [file join [file dirname [info script]] .. open_level.tcl]

set mode $::env(TREE_MODE)
set corner $::env(TREE_CORNER)
set corners [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C] \
    typ [list sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C]]
lassign [dict get $corners $corner] cells sram

set window_limit 0.15
set crossing_limit 0.6
set insertion_limit 4.6
set slew_limit 0.150
set port_skew_limit 0.6
set dsp_clocks {clk_dsp clk_half clk_qtr}
set misses {}

# One corner per session: with several, a divided clock takes the slow latency up to its gate.
read_liberty $platform_dir/lib/$cells.lib
read_liberty $sram_dir/lib/${sram_master}_$sram.lib
read_liberty $abstract_dir/cll_carrier_$corner.lib
read_db $::env(TREE_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $project_dir/flow/cll_top.$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set carriers [get_cells -filter "ref_name == cll_carrier" *]

proc ns {value} {
    format %.3f $value
}

# The late latency of each clock that reaches the pin with a rising edge.
proc pin_arrivals {pin} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
        if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
            dict set found $clock $time
        }
    }
    $paths finish
    return $found
}

# CLOCK SLEW
# Register, latch and carrier clock pins.
set worst_slew 0.0
set worst_pin ""
set over 0
set sinks [concat [all_registers -clock_pins] [get_pins -of_objects $carriers -filter "is_clock"]]
foreach pin $sinks {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq ""} continue
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
        incr over
    }
}
puts [format "%s %s clock slew: worst %.3f ns at %s, %d of %d pins over %.3f" $mode $corner $worst_slew $worst_pin \
    $over [llength $sinks] $slew_limit]
if {$corner eq "typ" && $over} {
    lappend misses "clock slew [ns $worst_slew] ns at $worst_pin, $over pins over $slew_limit ns"
}

if {$mode eq "shift"} {
    # SHIFT PORT SKEW
    # Every register on a port path against the mean clk_dsp arrival, as the port budgets count it.
    lassign [::clock_arrival::measure clk_dsp] name pins means
    set mean [expr {[lindex $means 1] * 1e9}]
    set ports [get_ports -quiet {adc_data* bb_valid bb_iq* bb_carrier* cfg_req cfg_write cfg_addr* cfg_wdata* scan_in*}]
    set registers [get_fanout -from $ports -endpoints_only -flat]
    lappend registers {*}[get_fanin -to [all_outputs] -startpoints_only -flat]
    set port_cells [lsort -unique [lmap pin $registers {
        if {[catch {get_full_name [get_cells -of_objects $pin]} name]} continue
        set name
    }]]
    set worst 0.0
    set worst_pin ""
    set counted 0
    dict for {pin corner_times} $pins {
        if {[get_full_name [get_cells -of_objects $pin]] ni $port_cells} continue
        set time [expr {[lindex $corner_times 1] * 1e9}]
        incr counted
        if {abs($time - $mean) > abs($worst)} {
            set worst [expr {$time - $mean}]
            set worst_pin "[get_full_name $pin] at [ns $time]"
        }
    }
    puts [format "shift %s port skew: %.3f ns, %s, mean %.3f, %d port registers" $corner $worst $worst_pin $mean $counted]
    if {!$counted} {
        lappend misses "no port register found in shift"
    }
    if {abs($worst) > $port_skew_limit} {
        lappend misses "shift port skew [ns $worst] ns at $worst_pin, limit $port_skew_limit ns"
    }
} else {
    # CARRIER TREE DELAY
    set internal {}
    set view_clock [open $abstract_dir/cll_carrier_clock_$corner.txt]
    while {[gets $view_clock line] >= 0} {
        lassign $line clock mean earliest latest
        dict set internal $clock [list $mean $earliest $latest]
    }
    close $view_clock
    foreach clock $dsp_clocks {
        if {![dict exists $internal $clock] || [llength [dict get $internal $clock]] != 3} {
            puts "FAIL $mode $corner carrier clock file has no mean, earliest and latest for $clock"
            exit 1
        }
    }

    # CARRIER PIN WINDOW
    puts ""
    puts [format "%-11s %10s %10s %10s %10s  (%s)" carrier clk_dsp clk_half clk_qtr window $corner]
    set pin_time {}
    foreach carrier $carriers {
        set times {}
        foreach clock $dsp_clocks {
            set arrivals [pin_arrivals [get_pins -of_objects $carrier -filter "lib_pin_name == $clock"]]
            if {![dict exists $arrivals $clock]} {
                lappend misses "[get_full_name $carrier]/$clock has no arrival of $clock"
                continue
            }
            dict set pin_time [get_full_name $carrier] $clock [dict get $arrivals $clock]
            lappend times [dict get $arrivals $clock]
        }
        if {[llength $times] != 3} continue
        set window [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        puts [format "%-11s %10.3f %10.3f %10.3f %10.3f" [get_full_name $carrier] {*}$times $window]
        if {$window > $window_limit} {
            lappend misses "[get_full_name $carrier] clock pins [ns $window] ns apart, limit $window_limit ns"
        }
    }

    # INSERTION AND SKEW
    # A carrier pin stands for its registers: the pin plus the carrier's earliest and latest tree delay.
    set late {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "cll_carrier"} continue
        dict for {clock time} [pin_arrivals $pin] {
            dict set late $clock [get_full_name $pin] [list $time $time]
        }
    }
    dict for {carrier clocks} $pin_time {
        dict for {clock time} $clocks {
            lassign [dict get $internal $clock] mean earliest latest
            dict set late $clock $carrier/$clock [list [expr {$time + $earliest}] [expr {$time + $latest}]]
        }
    }
    puts ""
    puts [format "%-9s %6s %10s %10s  %s" clock sinks insertion skew "latest sink"]
    foreach clock $dsp_clocks {
        set lows [lmap range [dict values [dict get $late $clock]] {lindex $range 0}]
        set highs [lmap range [dict values [dict get $late $clock]] {lindex $range 1}]
        set insertion [tcl::mathfunc::max {*}$highs]
        set latest [lindex [dict keys [dict get $late $clock]] [lsearch -real -exact $highs $insertion]]
        set skew [expr {$insertion - [tcl::mathfunc::min {*}$lows]}]
        puts [format "%-9s %6d %10.3f %10.3f  %s" $clock [llength $highs] $insertion $skew $latest]
        if {$insertion > $insertion_limit} {
            lappend misses "$clock insertion [ns $insertion] ns at $latest, limit $insertion_limit ns"
        }
    }

    # CROSSINGS
    # Each endpoint of a path between two DSP clocks against every launching register in its fan-in.
    # A carrier pin on either side counts with the carrier's earliest and latest tree delay.
    proc sink_range {pin clock} {
        global late
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq "cll_carrier"} {
            set key [get_full_name $cell]/$clock
        } else {
            set register [get_full_name $cell]
            set key ""
            foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
                set key [get_full_name $clock_pin]
            }
        }
        if {$key eq "" || ![dict exists $late $clock $key]} {
            return {}
        }
        return [list $key {*}[dict get $late $clock $key]]
    }
    puts ""
    puts [format "%-9s %-9s %6s %10s %10s  %s" launch capture pairs most_negative most_positive "worst pair"]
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
                set end_pin [get_property $end endpoint]
                set capture_range [sink_range $end_pin $capture]
                if {![llength $capture_range]} continue
                lassign $capture_range capture_key capture_low capture_high
                foreach start [get_fanin -to $end_pin -startpoints_only -flat -trace_arcs enabled] {
                    set launch_range [sink_range $start $launch]
                    if {![llength $launch_range]} continue
                    lassign $launch_range launch_key launch_low launch_high
                    incr pairs
                    incr all_pairs
                    set low [expr {$capture_low - $launch_high}]
                    set high [expr {$capture_high - $launch_low}]
                    if {$lowest eq "" || $low < [lindex $lowest 0]} {
                        set lowest [list $low $launch_key $capture_key]
                    }
                    if {$highest eq "" || $high > [lindex $highest 0]} {
                        set highest [list $high $launch_key $capture_key]
                    }
                }
            }
            if {!$pairs} {
                puts [format "%-9s %-9s %6d %10s %10s" $launch $capture 0 - -]
                continue
            }
            set worst [expr {abs([lindex $lowest 0]) > abs([lindex $highest 0]) ? $lowest : $highest}]
            puts [format "%-9s %-9s %6d %10.3f %10.3f  %s to %s" $launch $capture $pairs [lindex $lowest 0] \
                [lindex $highest 0] [lindex $worst 1] [lindex $worst 2]]
            foreach extreme [list $lowest $highest] {
                if {abs([lindex $extreme 0]) > $crossing_limit} {
                    lappend misses "$launch to $capture skew [ns [lindex $extreme 0]] ns from [lindex $extreme 1] to [lindex $extreme 2], limit $crossing_limit ns"
                }
            }
        }
    }
    if {!$all_pairs} {
        lappend misses "no register pair between the DSP clocks"
    }
}

# VERDICT
puts ""
foreach miss $misses {
    puts "FAIL $mode $corner $miss"
}
if {[llength $misses]} {
    exit 1
}
puts "PASS clock tree $mode $corner"
