# TIMING SUMMARY
# OpenSTA frees the paths of one find_timing_paths call at the next, so each result is read at once.
# Writes per clock setup WNS and TNS, hold WNS, the worst paths with their units, and one summary line
# (PREFIX.summary.txt) that the run table takes.
proc unit_of {name} {
    set parts [split $name /]
    switch [llength $parts] {
        1 {return "(port)"}
        2 {return "(level)"}
        default {return [lindex $parts 0]}
    }
}

proc ns {seconds} {
    return [format "%.3f" [expr {$seconds * 1e9}]]
}

proc report_level_timing {prefix scene} {
    file mkdir [file dirname $prefix]
    set out [open $prefix.timing.txt w]

    set worst_setup 0.0
    set total_setup 0.0
    set worst_hold 0.0
    puts $out [format "%-14s %9s %11s %9s %9s" group setup_wns setup_tns failing hold_wns]
    foreach group [list {*}[lmap clock [all_clocks] {get_name $clock}] asynchronous] {
        set failing [find_timing_paths -scenes $scene -path_group $group -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
        set tns 0.0
        foreach path $failing {
            set tns [expr {$tns + [$path slack]}]
        }
        set worst [find_timing_paths -scenes $scene -path_group $group -path_delay max \
            -group_path_count 1 -endpoint_path_count 1]
        if {![llength $worst]} continue
        set wns [[lindex $worst 0] slack]
        set hold [find_timing_paths -scenes $scene -path_group $group -path_delay min \
            -group_path_count 1 -endpoint_path_count 1]
        set hold_wns [expr {[llength $hold] ? [[lindex $hold 0] slack] : 0.0}]
        puts $out [format "%-14s %9s %11s %9d %9s" $group [ns $wns] [ns $tns] [llength $failing] [ns $hold_wns]]
        set worst_setup [expr {min($worst_setup, $wns)}]
        set total_setup [expr {$total_setup + $tns}]
        set worst_hold [expr {min($worst_hold, $hold_wns)}]
    }

    # worst endpoints
    puts $out "\nworst setup endpoints (slack ns, start, end)"
    set units {}
    foreach path [find_timing_paths -scenes $scene -path_delay max -group_path_count 2000 \
            -endpoint_path_count 1 -sort_by_slack] {
        set end [get_full_name [$path pin]]
        set start [get_full_name [[[$path path] start_path] pin]]
        if {[$path slack] < 0} {
            dict incr units "[unit_of $start] -> [unit_of $end]"
        }
        if {[incr listed] <= 60} {
            puts $out [format "%8s  %-60s %s" [ns [$path slack]] $start $end]
        }
    }
    puts $out "\nfailing setup endpoints by unit (start -> end)"
    foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
        puts $out [format "%6d  %s" $count $pair]
    }
    close $out

    report_checks -scenes $scene -path_delay max -group_path_count 1 -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 3 > $prefix.paths.txt
    foreach group [lmap clock [all_clocks] {get_name $clock}] {
        report_checks -scenes $scene -path_group $group -path_delay max -format full_clock_expanded \
            -fields {fanout capacitance slew} -digits 3 >> $prefix.paths.txt
    }
    report_design_area

    set block [ord::get_db_block]
    set cells 0
    set buffers 0
    set cell_area 0.0
    set macro_area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
            incr buffers
        }
    }
    set core [[$block getCoreArea] area]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core / $dbu / $dbu)}]
    set summary [open $prefix.summary.txt w]
    puts $summary [format "setup_wns %s setup_tns %s hold_wns %s cells %d buffers %d cell_area %.0f core_fill %.1f" \
        [ns $worst_setup] [ns $total_setup] [ns $worst_hold] $cells $buffers $cell_area $utilization]
    close $summary
    puts [exec cat $prefix.timing.txt]
    puts [exec cat $prefix.summary.txt]
}
