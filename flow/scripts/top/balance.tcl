# TOP TREE BALANCE
# The carriers' three clock pins are aligned at the pins: each DSP clock reaches the four carriers
# through an H-tree of its own, the three built alike and side by side, so that they track at every
# corner. The top's registers then meet the carriers' registers, that is each clock's pin arrival
# plus the carrier's mean tree delay from its timing-view session. In shift the modem and control
# registers reach clk_dsp through their clock muxes, so the muxes' clk_dsp inputs get a branch of
# their own, padded until those registers meet the clk_dsp registers.
set carrier_tree {}
foreach corner {slow fast} {
    set view_clock [open $abstract_dir/cll_carrier_clock_$corner.txt]
    while {[gets $view_clock line] >= 0} {
        lassign $line clock mean earliest latest
        dict set carrier_tree $corner $clock [list $mean $earliest $latest]
    }
    close $view_clock
}
set dsp_names {dsp half qtr}

# insert_buffer takes its location in microns, odb gives database units.
proc microns {point} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value $point {expr {double($value) / $dbu}}]
}

proc pin_point {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [microns [list [$box xCenter] [$box yCenter]]]
}

proc input_pin {inst} {
    get_pins -of_objects $inst -filter "direction == input"
}

proc is_buffer {master} {
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# A tree buffer left with nothing to drive goes, and so does the one above it if it then drives nothing.
proc drop_idle_buffers {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![is_buffer [[$driver getMaster] getName]]} break
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
    }
}

# CARRIER H-TREES
# The tree builder's buffers below each carrier branch are taken out, and the pins go back on the
# branch net.
proc collect_tree {net} {
    set sinks {}
    set cells {}
    set nets {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[is_buffer [[$inst getMaster] getName]]} {
            lappend cells $inst
            set child [output_net $inst]
            if {$child eq "NULL"} continue
            lappend nets $child
            lassign [collect_tree $child] below_sinks below_cells below_nets
            lappend sinks {*}$below_sinks
            lappend cells {*}$below_cells
            lappend nets {*}$below_nets
        } else {
            lappend sinks $iterm
        }
    }
    return [list $sinks $cells $nets]
}

proc strip_tree {net} {
    lassign [collect_tree $net] sinks cells nets
    foreach inst $cells {
        odb::dbInst_destroy $inst
    }
    foreach child $nets {
        odb::dbNet_destroy $child
    }
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
    }
    return [llength $cells]
}

# Repeaters along the straight or L-shaped way from a load back to a point, every step microns,
# the vertical leg first. Returns the input pin that the point's driver must reach. The stage delay
# is nearly all the buffer's own (buf_8 every 200 um gave 0.14 ns a stage and 0.05 ns edges at the
# slow corner), so strong repeaters go twice as far apart.
set repeater_step 400.0
proc repeat_back {pin from to name} {
    global repeater_step balance_cells
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set walked $repeater_step} {$walked < $length - 20.0} {set walked [expr {$walked + $repeater_step}]} {
        set vertical [expr {abs($y1 - $y0)}]
        if {$walked <= $vertical} {
            set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $walked : -$walked)}]]
        } else {
            set along [expr {$walked - $vertical}]
            set point [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y1]
        }
        set buffer [place_at [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pin -location $point -buffer_name $name] $point]
        set pin [input_pin $buffer]
        incr balance_cells
    }
    return $pin
}

# insert_buffer may leave a buffer at its loads' centroid, so the point is set again.
proc place_at {buffer point} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set inst [sta::sta_to_db_inst $buffer]
    $inst setLocation {*}[lmap value $point {expr {round($value * $dbu)}}]
    $inst setPlacementStatus PLACED
    return $buffer
}

proc node {pins point cell name} {
    global balance_cells
    incr balance_cells
    input_pin [place_at [insert_buffer -buffer_cell $cell -load_pins $pins -location $point -buffer_name $name] $point]
}

# Carrier pins lie on the carriers' north edge, three in 3 um. Leaves sit just above each pin, the
# trunk one row higher, and the west and east nodes midway between two carriers' pins, so every
# carrier is the same wire length from the centre node.
set tree_rise 8.0
set library [[ord::get_db] findLib sg13g2_stdcell]
foreach name $dsp_names {
    set branch [dict get $branch_nets carrier_$name]
    puts "carrier branch clk_$name: [strip_tree $branch] tree builder cells taken out"
    # Timing repair at placement can clone the branch's driver (with the wider carriers of the
    # cancellation, a clonenet took one carrier pin off the branch, and insert_buffer then stopped
    # with ODB-1200), so every carrier pin of this clock goes back on the branch net.
    set left {}
    foreach pin [get_pins -of_objects $carriers -filter "lib_pin_name == clk_$name"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] ne $branch} {
            puts "carrier branch clk_$name: [get_full_name $pin] moved back from [[$iterm getNet] getName]"
            lappend left [$iterm getNet]
            $iterm disconnect
            $iterm connect $branch
        }
    }
    foreach net [lsort -unique $left] {
        drop_idle_buffers $net
    }

    # The register branch's root gets cloned the same way, and a register on the clone's net
    # missed the padding (u_dac_sum's clip register on clk_qtr, 2.5 ns early). Its loads go onto
    # the branch net too, where the padding reaches them.
    set register_branch [dict get $branch_nets register_$name]
    set register_root ""
    foreach iterm [$register_branch getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set register_root [[$iterm getInst] getName]
        }
    }
    foreach inst [$block getInsts] {
        if {![string match "clone_*_$register_root" [$inst getName]]} continue
        set clone_net [output_net $inst]
        if {$clone_net ne "NULL"} {
            foreach iterm [$clone_net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                puts "register branch clk_$name: [[$iterm getInst] getName] moved back from [$clone_net getName]"
                $iterm disconnect
                $iterm connect $register_branch
            }
            drop_idle_buffers $clone_net
        }
    }

    # The tree builder's wire repeaters on the gate's own net stood up to 390 um from the gate, so
    # the gate cell (the library's only low-power gate, of one size) drove that wire with a 0.82 ns
    # edge. They go, and one strong buffer beside the gate drives what the gate drove. Its slew
    # buffers (load_slew*) go too, with the repeaters behind them: on the placement of 9b7017b a
    # load_slew buffer and three repeaters ran 870 um east to where the carrier branch's root had
    # been and back to the gate, where the root is put below, 1.0 ns on every carrier pin.
    set gate_inst [sta::sta_to_db_inst [get_cells -of_objects [gate_output u_gate_$name]]]
    set gate_net [[$gate_inst findITerm GCLK] getNet]
    set removed 0
    while 1 {
        set wire ""
        foreach iterm [$gate_net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "INPUT" && [regexp {^(wire|load_slew)[0-9]} [$inst getName]] &&
                [is_buffer [[$inst getMaster] getName]]} {
                set wire $inst
                break
            }
        }
        if {$wire eq ""} break
        set below [output_net $wire]
        odb::dbInst_destroy $wire
        if {$below ne "NULL"} {
            foreach iterm [$below getITerms] {
                $iterm disconnect
                $iterm connect $gate_net
            }
            odb::dbNet_destroy $below
        }
        incr removed
    }
    estimate_parasitics -placement
    set gate_point [microns [$gate_inst getLocation]]
    set gate_loads [get_pins -of_objects [get_nets [$gate_net getName]] -filter "direction == input"]
    node $gate_loads $gate_point sg13g2_buf_16 gate_drive_$name
    puts "gate clk_$name: $removed wire repeaters taken off, [llength $gate_loads] loads behind one driver"
    # The resizer's parasitics must see the cells that odb removed before it inserts any.
    estimate_parasitics -placement
    # Both branch roots go beside their gate, where the stage meant to put them, so that the weak
    # gate drives two short wires. They drive the long way out, so they are strong ones.
    foreach key [list carrier_$name register_$name] {
        set root [[lindex [lmap iterm [[dict get $branch_nets $key] getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set iterm
        }] 0] getInst]
        $root swapMaster [$library findMaster sg13g2_buf_16]
        $root setLocation {*}[$gate_inst getLocation]
    }
    set root [[lindex [lmap iterm [$branch getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set iterm
    }] 0] getInst]
    set root_point [microns [$root getLocation]]
    estimate_parasitics -placement

    set pins [lsort -real -index 1 [lmap pin [get_pins -of_objects $carriers -filter "lib_pin_name == clk_$name"] {
        list $pin [lindex [pin_point $pin] 0] [lindex [pin_point $pin] 1]
    }]]
    set pin_y [lindex $pins 0 2]
    set trunk_y [expr {$pin_y + $tree_rise}]
    set side_points {}
    set side_pins {}
    foreach pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
        set heads {}
        set middle [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2.0}]
        foreach entry $pair {
            lassign $entry pin x y
            set leaf [node $pin [list $x [expr {$y + 4.0}]] sg13g2_buf_16 carrier_leaf_$name]
            lappend heads [repeat_back $leaf [list $x [expr {$y + 4.0}]] [list $middle $trunk_y] carrier_tree_$name]
        }
        set side [node $heads [list $middle $trunk_y] sg13g2_buf_16 carrier_node_$name]
        lappend side_points [list $middle $trunk_y]
        lappend side_pins $side
    }
    set centre [list [expr {([lindex $side_points 0 0] + [lindex $side_points 1 0]) / 2.0}] $trunk_y]
    set heads [lmap pin $side_pins point $side_points {repeat_back $pin $point $centre carrier_tree_$name}]
    set pin [node $heads $centre sg13g2_buf_16 carrier_node_$name]
    set head [repeat_back $pin $centre $root_point carrier_tree_$name]
    puts [format "carrier tree clk_%s: root at %.1f %.1f, centre %.1f %.1f" $name {*}$root_point {*}$centre]
}


# CARRIER RESET REGISTERS
# The register that releases a carrier's reset is placed beside the carrier's rst_n pin, which
# drives 0.38 pF, so it sits on the carriers' edge far from the top's other clk_dsp registers. From
# the register tree it needed a leaf with repeaters back across the band and became the latest
# clk_dsp sink (3.96 ns at sign-off), which broke the crossing into the carrier's clk_half. Such a
# register is clocked instead from its carrier's clk_dsp branch, by a leaf beside the carrier's own
# leaf, and counts in that branch as the carrier pin that its registers stand behind: its arrival
# less the carrier's mean clk_dsp tree, so that padding brings it to the register target.
set sink_offset {}
set carrier_reset_offset [expr {-[lindex [dict get $carrier_tree slow clk_dsp] 0]}]
set reset_registers {}
foreach carrier $carriers {
    set carrier_pin [get_pins -of_objects $carrier -filter "lib_pin_name == clk_dsp"]
    set carrier_leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $carrier_pin] \
        -filter "direction == output"]]
    set feed [[[sta::sta_to_db_inst $carrier_leaf] findITerm A] getNet]
    foreach cell [get_fanin -to [get_pins -of_objects $carrier -filter "lib_pin_name == rst_n"] -flat -only_cells] {
        if {[get_property $cell ref_name] eq "cll_carrier"} continue
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
        if {[llength $clock_pin] != 1} continue
        set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
        if {"clk_dsp" ni $clocks} {
            puts "carrier reset register [get_full_name $cell]: clocked by $clocks, left on its tree"
            continue
        }
        set iterm [sta::sta_to_db_pin $clock_pin]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $feed
        drop_idle_buffers $old
        lassign [pin_point $carrier_pin] x y
        lappend reset_registers [list [get_full_name $clock_pin] [list $x [expr {$y + 4.0}]]]
    }
}
estimate_parasitics -placement
foreach entry $reset_registers {
    lassign $entry name point
    node [get_pins $name] $point sg13g2_buf_8 carrier_reset_leaf
    dict set sink_offset $name $carrier_reset_offset
    puts [format "carrier reset register %s: leaf at %.1f %.1f" $name {*}$point]
}
if {![llength $reset_registers]} {
    error "no carrier reset register found in the fan-in of the carriers' rst_n pins"
}

# SHIFT BRANCH
# The scan clock muxes' clk_dsp inputs leave the register tree for a branch from the clk_dsp gate.
set gate_dsp [get_cells -of_objects [gate_output u_gate_dsp]]
set gate_net [sta::sta_to_db_net [get_nets -of_objects [gate_output u_gate_dsp]]]
set shift_pins {}
foreach mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1"] {
    if {![string match "*clock_mux*" [get_full_name $mux]]} continue
    set iterm [[sta::sta_to_db_inst $mux] findITerm A1]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $gate_net
    drop_idle_buffers $old
    lappend shift_pins [get_pins -of_objects $mux -filter "lib_pin_name == A1"]
}
estimate_parasitics -placement
set gate_point [microns [[sta::sta_to_db_inst $gate_dsp] getLocation]]
set shift_root [place_at [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $shift_pins -location $gate_point \
    -buffer_name shift_clock_dsp -net_name shift_clk_dsp] $gate_point]
incr balance_cells
dict set branch_nets shift_dsp [[[sta::sta_to_db_inst $shift_root] findITerm X] getNet]
foreach pin $shift_pins {
    set point [pin_point $pin]
    set leaf [node $pin $point sg13g2_buf_8 shift_leaf]
    repeat_back $leaf $point $gate_point shift_tree
}

# LOCKUP LATCHES
# A chain link into or out of the modem and control registers joins two trees that only the shift
# branch's padding aligns. The link gets a latch beside the launching flop, open while that flop's
# clock is low, so the capture has half a shift period of hold margin whatever the skew.
proc scan_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        if {[regexp {(bb|cfg)_clock_mux} [$driver getName] -> domain]} {
            return $domain
        }
        if {![is_buffer [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return dsp
}

set library [[ord::get_db] findLib sg13g2_stdcell]
set latches 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set load [$inst findITerm SCD]
    set cut $load
    set shared 0
    set launch ""
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$load getNet]
        if {$net eq "NULL"} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            set launch $driver
            break
        }
        if {![is_buffer $master] && ![string match sg13g2_dlygate* $master]} break
        # A buffer that also drives functional loads (repair shares one between Q's loads) stays
        # in front of the latch, or the functional path would run through it.
        set inputs 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr inputs
            }
        }
        if {$inputs > 1} {
            set shared 1
        }
        set load [$driver findITerm A]
        if {!$shared} {
            set cut $load
        }
    }
    if {$launch eq ""} continue
    set load $cut
    set from [scan_domain $launch]
    set to [scan_domain $inst]
    if {$from eq $to || ($from ni {bb cfg} && $to ni {bb cfg})} continue

    set name scan_lockup_$latches
    lassign [$launch getLocation] x y
    set latch [odb::dbInst_create $block [$library findMaster sg13g2_dllrq_1] $name]
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    set tie [odb::dbInst_create $block [$library findMaster sg13g2_tiehi] ${name}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set high [odb::dbNet_create $block ${name}_reset_b]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    set data [$load getNet]
    $load disconnect
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    $load connect $output
    puts "lockup latch $name: [$launch getName] ($from) to [$inst getName] ($to)"
    incr latches
}
puts "lockup latches: $latches"
detailed_placement

# FANOUT
# Liberty allows 8 loads on every net, clock nets too. A tree net with more is split by location.
proc clock_nets_below {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer $master] || [string match sg13g2_slgcp* $master] ||
            ([string match sg13g2_mux2* $master] && [string match "*clock_mux*" [$inst getName]])} {
            set child [output_net $inst]
            if {$child ne "NULL"} {
                lappend found {*}[clock_nets_below $child]
            }
        }
    }
    return $found
}

set split 0
set split_cells 0
foreach port {clk_dsp clk_bb clk_cfg} {
    foreach net [clock_nets_below [[$block findBTerm $port] getNet]] {
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set iterm
        }]
        if {[llength $loads] <= 8} continue
        set loads [lsort -integer -index {1 0} [lmap iterm $loads {
            list $iterm [[$iterm getInst] getLocation]
        }]]
        set groups [expr {int(ceil([llength $loads] / 8.0))}]
        set size [expr {int(ceil(double([llength $loads]) / $groups))}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set xs [lmap entry $group {lindex $entry 1 0}]
            set ys [lmap entry $group {lindex $entry 1 1}]
            set buffer [odb::dbInst_create $block [$library findMaster sg13g2_buf_8] fanout_split_$split_cells]
            $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $buffer setPlacementStatus PLACED
            set below [odb::dbNet_create $block fanout_split_net_$split_cells]
            $below setSigType CLOCK
            foreach entry $group {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect $below
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $below
            incr split_cells
            incr balance_cells
        }
        puts "fanout split: [$net getName] drove [llength $loads]"
        incr split
    }
}
puts "clock nets split for fanout: $split"
detailed_placement
estimate_parasitics -placement

# FAR SINKS
# A register at the end of a long leaf wire sees a slow edge. It gets a leaf buffer of its own
# beside it, with repeaters back to its driver.
set far_slew 0.16
sta::worst_slack_cmd max
set far 0
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "cll_carrier"} continue
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew < $far_slew} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} continue
    set from [pin_point $driver]
    set to [pin_point $pin]
    set leaf [node $pin $to sg13g2_buf_8 far_leaf]
    repeat_back $leaf $to $from far_leaf
    incr far
    puts [format "far sink %s: slew %.3f ns, driver at %.0f %.0f" [get_full_name $pin] $slew {*}$from]
}
puts "far sinks given a leaf buffer: $far"
detailed_placement
estimate_parasitics -placement

# PADDING
# Sink times at the slow corner, by late arrival. A carrier pin counts at the pin. A shift-branch
# mux input counts as the mean of the registers below the mux in shift: its own arrival plus what
# the tree below adds from the mux's functional input.
unset_clock_latency [get_pins -of_objects $carriers -filter "is_clock"]
sta::worst_slack_cmd max

proc registers_below {net} {
    set found {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[is_buffer [get_property $cell ref_name]]} {
            set child [output_net [sta::sta_to_db_inst $cell]]
            if {$child ne "NULL"} {
                lappend found {*}[registers_below [get_nets [$child getName]]]
            }
        } else {
            lappend found $pin
        }
    }
    return $found
}
foreach pin $shift_pins {
    set mux [get_cells -of_objects $pin]
    set functional [get_property [get_pins -of_objects $mux -filter "lib_pin_name == A0"] arrival_max_rise]
    set output [get_pins -of_objects $mux -filter "direction == output"]
    set times [lmap sink [registers_below [get_nets -of_objects $output]] {get_property $sink arrival_max_rise}]
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $functional}]
    dict set sink_offset [get_full_name $pin] $offset
    puts [format "shift branch %s: %d registers, %.3f ns below the mux" [get_full_name $pin] [llength $times] $offset]
}

proc sink_time {pin} {
    global sink_offset
    set time [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    if {[dict exists $sink_offset $name]} {
        set time [expr {$time + [dict get $sink_offset $name]}]
    }
    return $time
}

proc is_sink {pin} {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[is_buffer $ref]} {
        return 0
    }
    if {[string match sg13g2_mux2* $ref]} {
        return [dict exists $::sink_offset [get_full_name $pin]]
    }
    return 1
}

# The tree below a net: its buffers' nets are its children, every other input is a sink. Tree
# dummy loads (no output net) are not sinks.
proc walk_tree {net} {
    global latest children sinks_of
    set name [get_full_name $net]
    set late {}
    set kids {}
    set sinks {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        if {[is_buffer $ref]} {
            set child [output_net [sta::sta_to_db_inst $cell]]
            if {$child eq "NULL"} continue
            set child [get_nets [$child getName]]
            set time [walk_tree $child]
            if {$time eq {}} continue
            lappend kids [get_full_name $child]
            lappend sinks {*}[dict get $sinks_of [get_full_name $child]]
        } elseif {[is_sink $pin]} {
            set time [sink_time $pin]
            lappend sinks $pin
        } else {
            continue
        }
        set late [expr {$late eq {} ? $time : max($late, $time)}]
    }
    dict set latest $name $late
    dict set children $name $kids
    dict set sinks_of $name $sinks
    return $late
}

proc walk_branches {} {
    global branch_nets latest children sinks_of
    set latest [dict create]
    set children [dict create]
    set sinks_of [dict create]
    sta::worst_slack_cmd max
    foreach key [dict keys $branch_nets] {
        walk_tree [get_nets [[dict get $branch_nets $key] getName]]
    }
}

proc branch_report {label} {
    global branch_nets sinks_of
    foreach key [dict keys $branch_nets] {
        set times [lmap pin [dict get $sinks_of [[dict get $branch_nets $key] getName]] {sink_time $pin}]
        set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
        puts [format "%s %-14s sinks %4d min %.3f mean %.3f max %.3f" $label $key [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
}

# Targets: all carrier pins at the latest carrier pin, each register branch at that time plus the
# carrier's mean tree delay for its clock and the branch's offset below, and the shift branch at
# the clk_dsp registers' target.
# The carrier's clk_qtr tree is 0.30 ns shorter than its clk_dsp and clk_half trees (views of the
# carrier of 161cb27), so with the carrier's means alone the top's clk_qtr registers sat 0.3 ns
# ahead of its clk_dsp registers. In the sign-off of that build the crossing skew then read
# 0.640 ns from clk_qtr to clk_dsp and 0.618 ns from clk_qtr to clk_half, and the skew within
# clk_dsp 0.634 ns, between carrier2's earliest registers (3.916 ns) and the top's latest
# (4.550 ns), all over the 0.6 ns of the requirements. The offsets bring the top's clk_qtr
# registers 0.08 ns later and its clk_dsp and clk_half registers 0.05 ns earlier, which leaves
# the skew within clk_qtr (carrier 3.630 to 4.187 ns, top 3.737 to 4.049 ns) within 0.6 ns.
set register_offset [dict create dsp -0.05 half -0.05 qtr 0.08]
proc branch_targets {} {
    global branch_nets latest carrier_tree dsp_names targets register_offset
    set pin_time [tcl::mathfunc::max {*}[lmap name $dsp_names {
        dict get $latest [[dict get $branch_nets carrier_$name] getName]
    }]]
    set targets [dict create]
    foreach name $dsp_names {
        dict set targets carrier_$name $pin_time
        dict set targets register_$name [expr {$pin_time + [lindex [dict get $carrier_tree slow clk_$name] 0]
                                               + [dict get $register_offset $name]}]
    }
    dict set targets shift_dsp [dict get $targets register_dsp]
    return $targets
}

# Top-down: a net gets the stages that the latest sink below it still needs, less what its
# ancestors got, rounded down so that no sink is pushed past its target. The stages go in front of
# the net's driver and beside it, so the driver still drives its own wire. A sink that shares its
# leaf with a later one gets stages of its own beside it.
set pad_step 0.10
proc pad_tree {name given} {
    global latest children target pad_step balance_cells
    set need [expr {$target - [dict get $latest $name] - $given}]
    set count [expr {int(($need + 0.03) / $pad_step)}]
    if {$count > 0} {
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets $name] -filter "direction == output"]]
        set input [input_pin $driver]
        set location [microns [[sta::sta_to_db_inst $driver] getLocation]]
    }
    for {set index 0} {$index < $count} {incr index} {
        place_at [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $input -location $location -buffer_name tree_pad] $location
        incr balance_cells
    }
    set given [expr {$given + max(0, $count) * $pad_step}]
    foreach child [dict get $children $name] {
        pad_tree $child $given
    }
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        if {![is_sink $pin]} continue
        set count [expr {int(($target - [sink_time $pin] - $given + 0.03) / $pad_step)}]
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq "cll_carrier"} {
            lassign [pin_point $pin] x y
            set location [list $x [expr {$y + 4.0}]]
        } else {
            set location [microns [[sta::sta_to_db_inst $cell] getLocation]]
        }
        for {set index 0} {$index < $count} {incr index} {
            place_at [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location $location -buffer_name sink_pad] $location
            incr balance_cells
        }
    }
}

walk_branches
branch_report "before balance:"
for {set round 0} {$round < 3} {incr round} {
    set before $balance_cells
    branch_targets
    puts "targets round $round: [dict map {key value} $targets {format %.3f $value}]"
    foreach key [dict keys $branch_nets] {
        set target [dict get $targets $key]
        pad_tree [[dict get $branch_nets $key] getName] 0.0
    }
    puts "balance round $round: [expr {$balance_cells - $before}] stages"
    detailed_placement
    estimate_parasitics -placement
    walk_branches
    branch_report "after round $round:"
    if {$balance_cells == $before} break
}

# TREE CHECK
# The pin windows, crossings, insertion and clock slew are measured in sessions of one corner each,
# since with both corners loaded the divided clocks' latency mixes them. The stage fails on a miss.
write_db $build_dir/4_cts_tree.odb
set failed 0
foreach mode {func shift} {
    foreach corner {slow typ fast} {
        set log $build_dir/logs/cts_tree_${mode}_$corner.log
        set status [catch {
            exec env TREE_MODE=$mode TREE_CORNER=$corner TREE_DB=$build_dir/4_cts_tree.odb \
                openroad -no_init -no_splash -threads 1 -exit $project_dir/flow/scripts/top/tree_check.tcl >$log 2>@1
        }]
        set report [open $log]
        puts [read $report]
        close $report
        if {$status} {
            set failed 1
        }
    }
}
if {$failed} {
    puts "ERROR: the top's clock tree misses its checks, see logs/cts_tree_*.log"
    exit 1
}
