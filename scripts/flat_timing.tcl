source [file join [file dirname [info script]] open_flat.tcl]

# Worst slack and total negative slack of one path group, from one path per endpoint.
proc group_slack {group side} {
    set paths [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack eq "INF" || $slack eq ""} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing]
}

proc column {value} {
    if {$value eq ""} {
        return [format %10s -]
    }
    return [format %10.3f $value]
}

# SLACK BY GROUP
# The path groups are made by the first search.
report_checks -path_delay max -group_path_count 1 > /dev/null
set groups [lsort [sta::path_group_names]]
if {![llength $groups]} {
    fail "no path group after the SDC was read"
}

puts ""
puts [format "%-14s %10s %10s %8s %10s %10s %8s" group setup_wns setup_tns failing hold_wns hold_tns failing]
set misses {}
set timed 0
foreach group $groups {
    lassign [group_slack $group max] setup_worst setup_total setup_failing
    lassign [group_slack $group min] hold_worst hold_total hold_failing
    if {$setup_worst eq "" && $hold_worst eq ""} continue
    incr timed
    puts [format "%-14s %s %s %8d %s %s %8d" $group [column $setup_worst] [column $setup_total] $setup_failing \
        [column $hold_worst] [column $hold_total] $hold_failing]
    if {$setup_failing} {
        lappend misses [format "%s setup WNS %.3f ns, TNS %.3f ns over %d endpoints" $group $setup_worst $setup_total $setup_failing]
    }
    if {$hold_failing} {
        lappend misses [format "%s hold WNS %.3f ns, TNS %.3f ns over %d endpoints" $group $hold_worst $hold_total $hold_failing]
    }
}
if {!$timed} {
    fail "no path group holds a timed path"
}

# WORST PATHS
puts ""
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3

# VERDICT
foreach miss $misses {
    puts "FAIL $mode $corner_name $miss"
}
if {[llength $misses]} {
    exit 1
}
puts "PASS flat timing $mode $corner_name"
