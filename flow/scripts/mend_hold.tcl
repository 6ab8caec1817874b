# HOLD MENDING
# repair_timing gives up on a few endpoints (RSZ-0064), mostly inter-clock links into an SRAM's data
# pins. Each one left gets a delay cell in front of its pin alone, the largest whose slow-corner
# delay its setup slack can take.
proc hold_mend_list {} {
    set cells {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd1_1 0.3 sg13g2_buf_1 0.12}
    set mends {}
    set failing [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0.0]
    foreach name [lsort -unique [lmap path $failing {get_full_name [$path pin]}]] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set setup [get_property $pin slack_max]
        foreach {cell delay} $cells {
            if {$setup > $delay + 0.1} {
                lappend mends [list $name $cell]
                break
            }
        }
    }
    return $mends
}

proc apply_hold_mends {mends} {
    foreach mend $mends {
        lassign $mend name cell
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name hold_mend -net_name hold_mend_net
    }
    puts "hold mending: [llength $mends] delay cells"
}
