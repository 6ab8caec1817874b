# HOLD MENDING
# repair_timing gives up on a few endpoints (RSZ-0064), mostly inter-clock links into an SRAM's data
# pins. Each one left gets a delay cell in front of its pin alone, the largest whose slow-corner
# delay its setup slack can take. Endpoints within the margin count, since sign-off reads the fast
# corner on minimum RC, faster than the flow's extraction.
proc hold_mend_list {{margin 0.0}} {
    set cells {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd1_1 0.3 sg13g2_buf_1 0.12}
    set mends {}
    set failing [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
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

# SRAM inputs that repair_timing left on a delay cell's slow edge
proc macro_inputs_on_delay_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
            foreach driver [[$pin getNet] getITerms] {
                if {[$driver isOutputSignal] && [string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
                    lappend found [list "[$inst getName]/[[$pin getMTerm] getName]" drive]
                }
            }
        }
    }
    return $found
}

proc apply_hold_mends {mends} {
    foreach mend $mends {
        lassign $mend name cell
        set pin [get_pins $name]
        if {$cell eq "drive"} {
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name hold_mend_drive -net_name hold_mend_drive_net
            continue
        }
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_mend -net_name hold_mend_net

        # A delay cell's output edge is too slow for an SRAM pin (0.6 ns at the slow corner), so a
        # buffer drives the pin.
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name hold_mend_drive -net_name hold_mend_drive_net
        }
    }
    puts "hold mending: [llength $mends] delay cells"
}
