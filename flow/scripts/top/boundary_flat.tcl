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

# Worst slack over every group, in ns (the timer gives seconds).
set handle [open $out.summary w]
puts $handle [format "setup_wns %.4f hold_wns %.4f entering %d" [expr {[sta::worst_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] $entering]
close $handle
puts "boundary flat $corner_name: [exec cat $out.summary]"
