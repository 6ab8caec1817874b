# ELECTRICAL REPAIR ON EXTRACTED WIRES
# Judged on the parasitics that the session holds from extraction. repair_design there has no
# parasitics of its own (EST-0027) and buffers by its own wire estimate, so it left three
# sg13g2_buf_1 at up to 316 fF against 300 fF. Every pin above a tenth under its slew or
# capacitance limit, and every net over its fanout limit, counts, since routing the edits again
# adds wire.
set electrical_margin 0.9

# Nets that an edit made or cut get a wire estimate from placement; every other net keeps its
# extracted parasitics. The source stays on placement: with detailed_routing, insert_buffer
# legalizes each new cell at once and crashed in the placer (SIGFPE in pointOffMacro).
proc estimate_nets {names} {
    est::set_parasitics_src placement
    foreach name [lsort -unique $names] {
        est::estimate_parasitic_net [get_nets $name]
    }
}

# Drivers above the margin, each with the factor by which its drive falls short, its fanout limit
# if it is over that, and the checks
proc electrical_misses {file} {
    global electrical_margin
    report_check_types -max_slew -max_capacitance -max_fanout -max_count 1000000 -digits 4 -no_line_splits > $file
    set misses [dict create]
    set check ""
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> check]} continue
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]*)\s*\((MET|VIOLATED)\)$} $line -> name limit value]} continue
        if {$limit <= 0} continue
        set ratio [expr {$check eq "fanout" ? double($value) / $limit : $value / ($electrical_margin * $limit)}]
        if {$ratio <= 1.0} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        if {[get_property $pin direction] ne "output"} {
            set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $pin] != 1} continue
        }
        set driver [get_full_name $pin]
        set entry [list 1.0 0 {}]
        if {[dict exists $misses $driver]} {
            set entry [dict get $misses $driver]
        }
        lassign $entry need fanout checks
        if {$check eq "fanout"} {
            set fanout [expr {int($limit)}]
        } else {
            set need [expr {max($need, $ratio)}]
        }
        dict set misses $driver [list $need $fanout [lsort -unique [concat $checks [list "$check $value/$limit"]]]]
    }
    close $handle
    return $misses
}

proc pin_microns {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# A point on or inside a block (a carrier output's pin, the middle of loads on two carriers) moves
# 12 um out past the block's nearest edge, where a buffer has rows to go in.
proc outside_blocks {point} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $point x y
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left [expr {double([$box xMin]) / $dbu}]
        set right [expr {double([$box xMax]) / $dbu}]
        set bottom [expr {double([$box yMin]) / $dbu}]
        set top [expr {double([$box yMax]) / $dbu}]
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
        set moves [list [list [expr {$x - $left}] [expr {$left - 12.0}] $y] [list [expr {$right - $x}] [expr {$right + 12.0}] $y] \
            [list [expr {$y - $bottom}] $x [expr {$bottom - 12.0}]] [list [expr {$top - $y}] $x [expr {$top + 12.0}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# A driver is sized up within its family (sg13g2_buf_1 to _2, _4 ...) to the smallest drive that
# covers the shortfall, the limits growing with the drive. A gate without such a size and a block
# output get a buffer beside the driver that takes the net over. A net over its fanout limit is
# split by location into groups within the limit, each behind a buffer. Clock nets are left to the
# tree. Returns the edits made.
proc repair_electrical {prefix} {
    global electrical_margin
    set misses [electrical_misses $prefix.electrical_before]
    set edits 0
    set estimate {}
    dict for {driver entry} $misses {
        lassign $entry need fanout_limit checks
        set pin [get_pins $driver]
        set net [get_nets -of_objects $pin]
        if {[sta::is_clock $pin]} {
            puts "electrical: $driver on a clock net, left: $checks"
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set block [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
        set loads [get_pins -of_objects $net -filter "direction == input"]

        if {$fanout_limit > 0 && [llength $loads] > $fanout_limit} {
            set loads [lsort -real -index 1 [lmap load $loads {list $load {*}[pin_microns $load]}]]
            set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
            set size [expr {int(ceil([llength $loads] / double($groups)))}]
            for {set first 0} {$first < [llength $loads]} {incr first $size} {
                set group [lrange $loads $first [expr {$first + $size - 1}]]
                set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
                set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
                set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap entry $group {lindex $entry 0}] \
                    -location [outside_blocks [list $x $y]] -buffer_name fanout_split -net_name fanout_split_net]
                lappend estimate [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
            }
            lappend estimate [get_full_name $net]
            puts "electrical: $driver ($master) split into $groups groups: $checks"
            incr edits
            continue
        }
        if {$need <= 1.0} {
            puts "electrical: $driver left: $checks"
            continue
        }

        set resized ""
        if {!$block && [regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
            set best 0
            foreach candidate [get_lib_cells -quiet */${family}_*] {
                if {![regexp {_([0-9]+)$} [get_name $candidate] -> size]} continue
                if {$size > $drive && $size >= $drive * $need && ($best == 0 || $size < $best)} {
                    set best $size
                    set resized [get_name $candidate]
                }
            }
        }
        if {$resized ne ""} {
            replace_cell $cell $resized
            puts "electrical: $driver $master -> $resized: $checks"
        } else {
            set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
            set buffer_cell [expr {$load > 2.0 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
            set location [outside_blocks [pin_microns $pin]]
            set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] -location $location \
                -buffer_name electrical_buffer -net_name electrical_net]
            lappend estimate [get_full_name [get_nets -of_objects $pin]] \
                [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
            puts "electrical: $driver ($master) gets $buffer_cell: $checks"
        }
        incr edits
    }

    estimate_nets $estimate
    set left [electrical_misses $prefix.electrical_after]
    dict for {driver entry} $left {
        puts "electrical: $driver still above the margin: [lindex $entry 2]"
    }
    puts "electrical: [dict size $misses] drivers above the margin, $edits edited, [dict size $left] left"
    return $edits
}
