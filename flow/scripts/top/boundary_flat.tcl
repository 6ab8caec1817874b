# FLAT TIMING FOR THE BOUNDARY REPAIR (sta)
# The top's routed database with the four carriers' final layout in place, opened as the flat
# timing check opens it (scripts/open_flat.tcl: netlists, extracted parasitics of both levels, the
# func SDC and the carrier's two-cycle paths). The top's boundary repair (boundary.tcl) reads what
# this session writes:
#   OUT.clocks  one line per carrier and DSP clock: the late arrival at the carrier's clock pin
#   OUT.paths   each setup or recovery path within MARGIN of failing that enters a carrier, as a
#               line "path ENDPOINT SLACK CARRIER_NET" (the net inside the carrier that the path
#               enters on), then one line "stage PIN CELL DELAY SLEW KIND"
#               for each output pin of a top cell on it (delay in ns from the pin before it; KIND
#               is launch for the launching register's output, whose delay is given as 0, gate
#               otherwise)
#   OUT.crossings  the top's registers that launch into a carrier across DSP clocks (below)
#   OUT.holds   each hold path within MARGIN that ends on a top register (below)
#   OUT.sinks   each DSP clock's earliest and latest sink over the whole design (below)
#   OUT.summary worst setup and hold slack over all groups
# The carrier views that the top's own sessions read are timed with ideal input edges and the
# flow's nominal extraction, and read the boundary paths 0.26 to 0.37 ns better than this session
# did on the layout of 728a60c, so the boundary is judged here.
set project_dir [file normalize [file join [file dirname [info script]] .. .. ..]]
source $project_dir/scripts/open_flat.tcl
source $project_dir/scripts/flat_clocks.tcl

set out $::env(BOUNDARY_OUT)
set margin $::env(BOUNDARY_MARGIN)
sta::worst_slack_cmd max

set handle [open $out.clocks w]
foreach carrier $carriers {
    foreach clock {clk_dsp clk_half clk_qtr} {
        set time [carrier_pin_arrival $carrier $clock]
        if {$time eq ""} {
            fail "$carrier/$clock has no clocked load inside the carrier"
        }
        puts $handle [format "%s %s %.4f" $carrier $clock $time]
    }
}
close $handle

# A path enters a carrier where a point inside one of the carriers follows a point outside them.
set handle [open $out.paths w]
set entering 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set stages {}
    set entry ""
    set previous ""
    set outside 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set arrival [get_property $point arrival]
        if {[regexp {^u_carrier[0-3]/} $name]} {
            # Points inside the launching carrier come before any outside; the first point inside a
            # carrier after one outside is where the path enters.
            if {$outside} {
                set entry [get_full_name [get_nets -of_objects $pin]]
                break
            }
        } else {
            # A path from a register starts at its output, whose clock-to-output delay is not given.
            if {[get_property $pin direction] eq "output"} {
                set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                if {$previous eq "" || [get_property $previous_pin is_clock]} {
                    set kind launch
                    set delay 0.0
                } else {
                    set kind gate
                    set delay [expr {$arrival - $previous}]
                }
                lappend stages [format "stage %s %s %.4f %.4f %s" $name [get_property [get_cells -of_objects $pin] ref_name] \
                    $delay $slew $kind]
            }
            set outside 1
        }
        set previous $arrival
        set previous_pin $pin
    }
    if {$entry eq ""} continue
    incr entering
    puts $handle [format "path %s %.4f %s" [get_full_name [$path pin]] [get_property $path slack] $entry]
    foreach stage $stages {
        puts $handle $stage
    }
}
close $handle

# Crossings into the carriers: each register of the top, clocked by a DSP clock, that launches
# into a carrier input, paired with every register of another DSP clock that the pin reaches
# inside the carrier (capture arrival less launch arrival, late side, as the clock-skew check
# takes it). One line per launching register at its most negative and most positive pair:
#   OUT.crossings  "crossing LAUNCH_CLOCK_PIN LAUNCH_CLOCK LOW LOW_CAPTURE HIGH HIGH_CAPTURE"
# On the layout of 5c9c77c u_carrier_reset1/stage, whose clock the tree stage had padded to the
# carrier's mean clk_dsp delay, launched 0.615 ns after u_carrier1's earliest clk_half register.
set dsp_clocks {clk_dsp clk_half clk_qtr}
proc register_clock {cell} {
    set pins [get_pins -quiet -of_objects $cell -filter "is_clock"]
    return [expr {[llength $pins] == 1 ? $pins : ""}]
}
proc dsp_late {pin} {
    global dsp_clocks late_cache
    set name [get_full_name $pin]
    if {![info exists late_cache($name)]} {
        set late_cache($name) [dict filter [pin_arrivals $pin max] script {clock time} {expr {$clock in $dsp_clocks}}]
    }
    return $late_cache($name)
}
set launches [dict create]
foreach carrier $carriers {
    foreach pin [get_pins -of_objects [get_cells $carrier] -filter "direction == input"] {
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name in $dsp_clocks} continue
        set loads {}
        foreach load [get_pins -quiet -of_objects [get_nets $carrier/$pin_name] -filter "direction == input"] {
            if {[string match "$carrier/*" [get_full_name $load]]} {
                lappend loads $load
            }
        }
        if {![llength $loads]} continue
        # Captures: the carrier's registers in the pin's fan-out, by clock: the earliest and the
        # latest, as {early_time early_flop late_time late_flop}.
        set reach [dict create]
        foreach end [get_fanout -from $loads -endpoints_only -flat] {
            set clock_pin [register_clock [get_cells -of_objects $end]]
            if {$clock_pin eq ""} continue
            set flop [get_full_name $clock_pin]
            dict for {clock time} [dsp_late $clock_pin] {
                if {![dict exists $reach $clock]} {
                    dict set reach $clock [list $time $flop $time $flop]
                }
                lassign [dict get $reach $clock] early_time early_flop late_time late_flop
                if {$time < $early_time} {
                    set early_time $time
                    set early_flop $flop
                }
                if {$time > $late_time} {
                    set late_time $time
                    set late_flop $flop
                }
                dict set reach $clock [list $early_time $early_flop $late_time $late_flop]
            }
        }
        if {![dict size $reach]} continue
        foreach start [get_fanin -to [get_pins [get_full_name $pin]] -startpoints_only -flat -trace_arcs enabled] {
            set start_name [get_full_name $start]
            if {[regexp {^u_carrier[0-3]/} $start_name]} continue
            dict for {launch_clock launch_time} [dsp_late $start] {
                set key [list $start_name $launch_clock]
                dict for {capture_clock ends} $reach {
                    if {$capture_clock eq $launch_clock} continue
                    lassign $ends early_time early_flop late_time late_flop
                    set low [expr {$early_time - $launch_time}]
                    set high [expr {$late_time - $launch_time}]
                    if {![dict exists $launches $key]} {
                        dict set launches $key [list $low $early_flop $high $late_flop]
                    }
                    lassign [dict get $launches $key] low_skew low_flop high_skew high_flop
                    if {$low < $low_skew} {
                        set low_skew $low
                        set low_flop $early_flop
                    }
                    if {$high > $high_skew} {
                        set high_skew $high
                        set high_flop $late_flop
                    }
                    dict set launches $key [list $low_skew $low_flop $high_skew $high_flop]
                }
            }
        }
    }
}
set handle [open $out.crossings w]
dict for {key entry} $launches {
    puts $handle [format "crossing %s %s %.4f %s %.4f %s" {*}$key [lindex $entry 0] [lindex $entry 1] [lindex $entry 2] [lindex $entry 3]]
}
close $handle
puts "boundary flat $corner_name: [dict size $launches] launching registers cross into the carriers"

# Hold misses at the top's own registers: each hold path within MARGIN of failing that ends on a
# data pin of a top register, as a line "hold ENDPOINT SLACK". On the layout of 0113bdb carrier 3's
# tx_data into u_dac_sum/fourth read -0.029 ns at the fast corner here while the views met hold.
set handle [open $out.holds w]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set end [$path pin]
    set end_name [get_full_name $end]
    if {[regexp {^u_carrier[0-3]/} $end_name] || [llength [get_ports -quiet $end_name]]} continue
    puts $handle [format "hold %s %.4f" $end_name [get_property $path slack]]
}
close $handle

# Each DSP clock's earliest and latest sink, every register and SRAM clock pin of both levels, as
# lines "sink CLOCK earliest|latest TIME PIN". After routing the top's clk_qtr tree delivered the
# channel-table SRAM 0.6 ns after u_carrier2's earliest clk_qtr register on the layout of 0113bdb.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    dict for {clock time} [dsp_late $pin] {
        dict lappend sinks $clock [list $time [get_full_name $pin]]
    }
}
set handle [open $out.sinks w]
foreach clock $dsp_clocks {
    if {![dict exists $sinks $clock]} {
        fail "$clock reaches no register"
    }
    set sorted [lsort -real -index 0 [dict get $sinks $clock]]
    puts $handle [format "sink %s earliest %.4f %s" $clock {*}[lindex $sorted 0]]
    puts $handle [format "sink %s latest %.4f %s" $clock {*}[lindex $sorted end]]
}
close $handle

# Worst slack over every group, in ns (the timer gives seconds).
set handle [open $out.summary w]
puts $handle [format "setup_wns %.4f hold_wns %.4f entering %d" [expr {[sta::worst_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] $entering]
close $handle
puts "boundary flat $corner_name: [exec cat $out.summary]"
