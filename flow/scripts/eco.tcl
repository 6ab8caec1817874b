source [file join [file dirname [info script]] open_level.tcl]
source [file join [file dirname [info script]] mend_hold.tcl]
source [file join [file dirname [info script]] antennas.tcl]
source [file join [file dirname [info script]] corner_sessions.tcl]
source [file join [file dirname [info script]] electrical.tcl]
set ::clock_tree_built 1

# The session holds the slow corner alone. With the fast corner loaded too, a path from clk_dsp
# into clk_half took its capture clock up to the divider from the fast corner, without
# reconvergence credit, and read 0.17 ns worse than sign-off.
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
if {$level eq "cll_top"} {
    read_liberty $abstract_dir/cll_carrier_slow.lib
}
read_db $build_dir/5_route.odb
source $platform_dir/setRC.tcl
# Nets that the rounds edit are timed on the placement estimate until the next extraction. On the
# route of 728a60c sign-off's slow extraction gave 1.20 times that estimate's wire capacitance on
# nets under 5 fF, 1.35 on nets of 50 to 100 fF and 1.58 on nets over 100 fF (1,768 nets, one in
# 25 of those with 2 to 20 pins), and a round that timed its sized cells' nets on the plain estimate
# read +0.012 ns where the next extraction read -0.123 ns. The top therefore estimates with 1.5
# times the platform's capacitance per micron, the ratio of the long nets that the repairs touch.
if {$level eq "cll_top"} {
    set estimate_scale 1.5
    foreach {layer resistance capacitance} {Metal2 2.53519E-03 1.69121E-04 Metal3 1.54329E-03 1.82832E-04
            Metal4 6.31424E-04 1.66454E-04 Metal5 6.84051E-04 8.57431E-05} {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $estimate_scale}]
    }
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $estimate_scale}]
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $estimate_scale}]
}
read_flow_sdc

set block [ord::get_db_block]
set top_layer [expr {$level eq "cll_top" ? "TopMetal1" : "Metal5"}]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
# The same layer shares as the route stage, per level.
if {$level eq "cll_top"} {
    set_global_routing_layer_adjustment Metal2 0.5
    set_global_routing_layer_adjustment Metal3 0.25
    set_global_routing_layer_adjustment Metal4-$top_layer 0.05
} else {
    set_global_routing_layer_adjustment Metal2 0.55
    set_global_routing_layer_adjustment Metal3 0.45
    set_global_routing_layer_adjustment Metal4-$top_layer 0.15
}

# Both levels repair in the rounds below, hold included.
set mends {}

# What each net connects to, and where: a net whose pins, cells or cell positions changed loses its
# wire and is routed again.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend pins [list [$inst getName] [[$pin getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# The first gate input after the startpoint on the shortest path into an endpoint, or nothing when
# the startpoint drives the endpoint directly. Only the paths from that startpoint's net pass it.
proc hold_branch {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return ""
    }
    set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
        return ""
    }
    set start [get_full_name [get_property $path startpoint]]
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        set point_name [get_full_name $point_pin]
        if {$point_name eq $start || [get_property $point_pin direction] ne "input"} continue
        if {$point_name eq $name} {
            return ""
        }
        return $point_name
    }
    return ""
}

# ECO ROUNDS
# Both levels: the carrier's own extraction read 0.15 ns better than sign-off's at its first
# cancellation layout (-0.094 against -0.243 ns), so it repairs as the top does.
# Rounds of repair on the extracted route. Each round writes the routed database, extracts it and
# times it as sign-off does, one mode and corner a session (corner_sessions.tcl), then repairs what
# those sessions found: slew and capacitance, setup by sizing and useful skew, hold in both modes
# at both corners. Changed nets are routed again, and the next round extracts afresh, since a net
# that an edit makes carries no parasitics until then.
if {1} {
    set eco_dir $build_dir/eco
    file mkdir $eco_dir
    set scenes {func_slow func_fast shift_slow shift_fast}
    set hold_margin 0.05
    set dbu [$block getDbUnitsPerMicron]
    set dsp_clocks {clk_dsp clk_half clk_qtr}

    # This session repairs the functional mode as sign-off times it, with scan_en held low; the
    # shift mode's misses come from its own sessions.
    set_case_analysis 0 [get_ports scan_en]

    proc read_slacks {file} {
        set slacks [dict create]
        set handle [open $file]
        while {[gets $handle line] >= 0} {
            lassign $line pin slack
            if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
                dict set slacks $pin $slack
            }
        }
        close $handle
        return $slacks
    }

    proc read_round_spef {round} {
        global eco_dir
        sta::set_path_divider |
        read_spef $eco_dir/round$round.slow.spef
        sta::set_path_divider /
    }

    # SLOW STAGES
    # A gate on a failing path that drives a long wire for its size gets an sg13g2_buf_8 at its
    # output. Its output edge tells it: a stage over 0.6 ns alone missed the pair sum's last
    # sg13g2_xnor2_1, the kit's only size, which took 0.588 ns to drive 36 fF with a 0.655 ns edge.
    proc buffer_slow_stages {} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set isolated {}
        foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
            set previous ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $previous_pin is_clock]
                        && ($arrival - $previous > 0.6
                            || max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 0.4)} {
                    set cell [get_cells -of_objects $pin]
                    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock] && ![string match sg13g2_buf* [get_property $cell ref_name]]} {
                        lappend isolated [get_full_name [get_nets -of_objects $pin]]
                    }
                }
                set previous $arrival
                set previous_pin $pin
            }
        }
        set stage_nets {}
        foreach name [lsort -unique $isolated] {
            set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
            set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] {expr {double($value) / $dbu}}]
            set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net $name -location $location -buffer_name stage_buffer \
                -net_name stage_net]
            lappend stage_nets [get_full_name [get_nets -of_objects $driver]] \
                [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
        }
        estimate_nets $stage_nets
        return [llength [lsort -unique $isolated]]
    }

    set log [open $build_dir/reports/eco_rounds.txt w]
    # Each level gets five rounds of repair: on the route of 728a60c each round of sizing took about
    # half of the top's remaining setup miss (-3.025 ns, then -1.602 ns). The carrier's reference
    # SRAM data inputs, behind the search's write mux, moved between slew and hold repair for three.
    set last_round 5
    for {set round 0} {1} {incr round} {
        write_db $eco_dir/round$round.odb
        set figures [time_corners $eco_dir/round$round.odb $eco_dir/round$round]

        # Rounds end when no hold, slew, capacitance or fanout miss is left in any mode or corner and
        # setup is met or gained less than 10 ps in the last round. The top goes on to its last round
        # while setup misses, since a round can lose what the one before gained (-0.072 ns, then
        # -0.123 ns on the route of 728a60c), and keeps the best round: the one without hold or
        # electrical misses whose slow setup is best.
        set open 0
        set setup_left 0
        set stalled 0
        dict for {scene line} $figures {
            puts $log "round $round $scene $line"
            puts "round $round $scene $line"
            array set figure $line
            if {$figure(hold_failing) > 0 || $figure(slew) > 0 || $figure(capacitance) > 0 || $figure(fanout) > 0} {
                set open 1
            }
            if {$scene eq "func_slow"} {
                set setup_left [expr {$figure(setup_failing) > 0}]
                set stalled [expr {$round > 0 && $figure(setup_wns) < $setup_before + 0.01}]
                set setup_before $figure(setup_wns)
            }
        }
        flush $log
        set func_slow [dict get $figures func_slow]
        set score [list $open [dict get $func_slow setup_wns] [dict get $func_slow setup_tns]]
        if {$round == 0 || [lindex $score 0] < [lindex $best_score 0]
                || ([lindex $score 0] == [lindex $best_score 0] && ([lindex $score 1] > [lindex $best_score 1]
                    || ([lindex $score 1] == [lindex $best_score 1] && [lindex $score 2] > [lindex $best_score 2])))} {
            set best_round $round
            set best_score $score
        }
        if {$level eq "cll_top"} {
            if {(!$open && !$setup_left) || $round == $last_round} break
        } elseif {(!$open && (!$setup_left || $stalled)) || $round == $last_round} break

        # misses as timed, per pin; a pin not listed has 2 ns of setup and 0.5 ns of hold to spare
        set prefix $eco_dir/round$round
        set setup_slacks [read_slacks ${prefix}_func_slow.setup]
        set shift_setup [read_slacks ${prefix}_shift_slow.setup]
        set hold_slacks [dict create]
        set hold_corner [dict create]
        foreach scene $scenes {
            dict for {pin slack} [read_slacks ${prefix}_$scene.hold] {
                if {![dict exists $hold_slacks $pin] || $slack < [dict get $hold_slacks $pin]} {
                    dict set hold_slacks $pin $slack
                    dict set hold_corner $pin [lindex [split $scene _] 1]
                }
            }
        }

        read_round_spef $round
        report_worst_slack -max -digits 3
        set before [net_signatures]
        set masters [dict create]
        foreach inst [$block getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
        global_route -start_incremental

        # CARRIER OUTPUTS
        # A carrier output drives its top wire through the carrier's Liberty drive: u_carrier2's
        # tx_data[0] drove 0.245 pF over about 800 um with a 1.55 ns edge, 3.04 ns after its clock
        # pin. Every carrier output whose loads lie more than 300 um away gets a buffer beside its pin.
        if {$round == 0} {
            set port_buffers 0
            foreach carrier [$block getInsts] {
                if {[[$carrier getMaster] getName] ne "cll_carrier"} continue
                foreach pin [$carrier getITerms] {
                    set net [$pin getNet]
                    if {![$pin isOutputSignal] || $net eq "NULL"} continue
                    set box [$pin getBBox]
                    set reach 0
                    foreach load [$net getITerms] {
                        if {$load eq $pin} continue
                        set other [$load getBBox]
                        set reach [expr {max($reach, abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin]))}]
                    }
                    if {$reach <= 300 * $dbu} continue
                    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu + 12.0}]]
                    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -location $location \
                        -buffer_name carrier_port_buffer -net_name carrier_port_net
                    incr port_buffers
                }
            }
            puts "carrier output buffers: $port_buffers"
            incr edits $port_buffers
        }

        # BUFFER CHAINS
        # Repair at global route strings rebuffer cells one after another on some paths (15 sg13g2_buf_1
        # in a row, 1.6 ns, on u_search's worst path). Runs of three or more on a failing path go.
        set chained {}
        foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0.0] {
            set run {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set cell [get_cells -of_objects $pin]
                if {[string match *rebuffer* [get_full_name $cell]]
                        && [string match sg13g2_buf_* [get_property $cell ref_name]]} {
                    lappend run [get_full_name $cell]
                    continue
                }
                if {[llength $run] >= 3} {
                    lappend chained {*}$run
                }
                set run {}
            }
        }
        # Each is taken out by hand: remove_buffers on a routed net stops incremental global routing
        # (GRT-0703), while plain reconnection only marks the nets for routing.
        set chained [lsort -unique $chained]
        foreach name $chained {
            set cell [get_cells $name]
            set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
            set output_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            if {[llength [get_ports -quiet -of_objects $output_net]]} continue
            set loads [get_pins -of_objects $output_net -filter "direction == input"]
            foreach load $loads {
                disconnect_pin $output_net $load
            }
            delete_instance $cell
            delete_net $output_net
            foreach load $loads {
                connect_pin $input_net $load
            }
        }
        puts "buffer chains: [llength $chained] buffers removed"

        # ELECTRICAL
        # The session holds the slow corner's extraction. The fast corner has the same limits and 0.88
        # of its capacitance, so the slow one binds.
        set electrical_edits [repair_electrical $prefix]
        report_worst_slack -max -digits 3

        # SLOW STAGES, TOP
        # The top buffers its slow stages ahead of sizing, while every net still has its extracted
        # parasitics. After sizing and legalization the session timed the resized cells' nets with
        # little wire: on the route of 728a60c it read +0.052 ns where the next round's extraction
        # read -1.602 ns, and the step, placed after sizing, found no failing path. The carrier keeps
        # the order with which its layout was closed (its ECO met setup in its second round).
        if {$level eq "cll_top"} {
            puts "slow stages: [buffer_slow_stages] buffers"
            report_worst_slack -max -digits 3
        }

        # SETUP
        # Sizing only: rebuffering on the routed database fails to build its trees from the global
        # routes (RSZ-0074), and buffer removal crashed in its slew estimate once nets had been edited.
        repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap -skip_buffering -skip_gate_cloning \
            -skip_buffer_removal
        report_worst_slack -max -digits 3

        # SLOW STAGES, CARRIER
        if {$level ne "cll_top"} {
            puts "slow stages: [buffer_slow_stages] buffers"
            report_worst_slack -max -digits 3
        }

        # USEFUL SKEW
        # A register that still misses setup at its D pin gets its clock later by sg13g2_buf_8 stages
        # (about 0.1 ns each at the slow corner) in front of its clock pin, if the paths that it
        # launches give that time, if every checked input (D, SCD, SCE and the reset's removal) keeps
        # its hold with margin in both modes at both corners as timed above, if its clock stays within
        # 4.4 ns of the clock pin (4.6 ns of insertion allowed), and if no path into or out of it
        # crosses between clk_dsp, clk_half and clk_qtr, whose skew is held at those crossings.
        set skew_stages 0
        set misses [lmap path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
            -slack_max 0.0] {get_full_name [$path pin]}]
        foreach name $misses {
            # An output port among the misses (scan_out[3] on the top) has no register to delay.
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq "" || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
            set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
            if {[llength $clock_pin] != 1} continue
            set own [lsort -unique [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
            set need [expr {0.05 - [get_property $pin slack_max]}]
            set stages [expr {int(ceil($need / 0.1))}]
            set reason ""

            set launched [find_timing_paths -path_delay max -from $cell -group_path_count 50 -endpoint_path_count 1]
            set out_slack [expr {[llength $launched] ? [get_property [lindex $launched 0] slack] : 1.0}]
            set far_clocks [lmap path $launched {get_name [get_property $path endpoint_clock]}]
            set insertion 0.0
            if {[llength $launched]} {
                set insertion [expr {[[[[lindex $launched 0] path] start_path] arrival] * 1e9}]
            }
            set near_clocks {}
            set hold 1.0
            foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_property $input is_clock]} continue
                set input_name [get_full_name $input]
                if {[dict exists $hold_slacks $input_name]} {
                    set hold [expr {min($hold, [dict get $hold_slacks $input_name])}]
                }
                foreach path [find_timing_paths -path_delay max -to $input -group_path_count 50 -endpoint_path_count 50] {
                    lappend near_clocks [get_name [get_property $path startpoint_clock]]
                }
            }
            foreach clock [lsort -unique [concat $near_clocks $far_clocks]] {
                if {$clock in $dsp_clocks && $clock ni $own} {
                    set reason "crosses from or to $clock"
                }
            }
            if {$out_slack < $need + 0.1} {
                set reason [format "its paths give %.3f ns" $out_slack]
            } elseif {$hold < 0.06 * $stages + $hold_margin} {
                set reason [format "its hold gives %.3f ns" $hold]
            } elseif {$insertion + 0.1 * $stages > 4.4} {
                set reason [format "its clock arrives at %.3f ns" $insertion]
            }
            if {$reason ne ""} {
                puts [format "useful skew: %s needs %.3f ns, left: %s" $name $need $reason]
                continue
            }
            set location [lmap value [[sta::sta_to_db_inst $cell] getLocation] {expr {double($value) / $dbu}}]
            for {set index 0} {$index < $stages} {incr index} {
                insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $clock_pin -location $location -buffer_name skew_pad
                incr skew_stages
            }
        }
        puts "useful skew: $skew_stages clock stages"

        # HOLD
        # Each pin that misses hold by the margin in either mode at either corner gets delay cells in
        # front of it, the fewest and smallest that cover the miss at its corner within the setup slack
        # that the slow corner leaves it, at most three; the next round adds more where needed. An
        # output port is mended at its buffer's input. Each cell has the slow delay that its setup
        # must afford, and the least slow and fast delay that it was seen to add (about 0.85 and 0.5
        # of that), which is what it is counted on for.
        set delays {sg13g2_buf_1 {0.12 0.10 0.03} sg13g2_dlygate4sd1_1 {0.30 0.25 0.07}
            sg13g2_dlygate4sd2_1 {0.45 0.38 0.11} sg13g2_dlygate4sd3_1 {0.65 0.55 0.16}}
        set mends 0
        set branches_mended {}
        dict for {name slack} $hold_slacks {
            set deficit [expr {$hold_margin - $slack}]
            if {$deficit <= 0} continue
            set setup 2.0
            foreach slacks [list $setup_slacks $shift_setup] {
                if {[dict exists $slacks $name]} {
                    set setup [expr {min($setup, [dict get $slacks $name])}]
                }
            }
            set index [expr {[dict get $hold_corner $name] eq "fast" ? 2 : 1}]
            set chosen {}
            set best_cost 1e9
            set best_cover 0.0
            for {set count 1} {$count <= 3} {incr count} {
                foreach {cell delay} $delays {
                    set cost [expr {$count * [lindex $delay 0]}]
                    set cover [expr {$count * [lindex $delay $index]}]
                    if {$cost + 0.1 > $setup} continue
                    if {($cover >= $deficit && ($best_cover < $deficit || $cost < $best_cost))
                            || ($best_cover < $deficit && $cover > $best_cover)} {
                        set chosen [lrepeat $count $cell]
                        set best_cost $cost
                        set best_cover $cover
                    }
                }
            }
            # An endpoint without setup to spare takes the cells on the hold path's own branch, in
            # front of the first gate after the startpoint, if the session's setup slack there
            # affords them. On the carrier's build of 8a4c3a7 the short paths from the model
            # registers into the rotation's operand registers missed fast hold by up to 0.10 ns,
            # while the operands' setup came from cancel_in and left 0.09 to 0.21 ns.
            set branch ""
            if {![llength $chosen]} {
                set branch [hold_branch $name]
                if {$branch in $branches_mended} {
                    set branch ""
                }
                if {$branch ne ""} {
                    set branch_setup [get_property [get_pins $branch] slack_max]
                    for {set count 1} {$count <= 3} {incr count} {
                        foreach {cell delay} $delays {
                            set cost [expr {$count * [lindex $delay 0]}]
                            set cover [expr {$count * [lindex $delay $index]}]
                            if {$cost + 0.1 > $branch_setup} continue
                            if {($cover >= $deficit && ($best_cover < $deficit || $cost < $best_cost))
                                    || ($best_cover < $deficit && $cover > $best_cover)} {
                                set chosen [lrepeat $count $cell]
                                set best_cost $cost
                                set best_cover $cover
                            }
                        }
                    }
                }
            }
            if {![llength $chosen]} {
                puts [format "hold: %s misses by %.3f ns, its setup leaves %.3f, left" $name $deficit $setup]
                continue
            }
            if {$branch ne ""} {
                puts [format "hold: %s misses by %.3f ns, its setup leaves %.3f, mended on its branch at %s" \
                    $name $deficit $setup $branch]
                foreach cell $chosen {
                    insert_buffer -buffer_cell $cell -load_pins [get_pins $branch] -buffer_name hold_mend -net_name hold_mend_net
                }
                lappend branches_mended $branch
                incr mends
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set port [$block findBTerm $name]
                if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
                set inputs {}
                foreach driver [[$port getNet] getITerms] {
                    if {![$driver isOutputSignal]} continue
                    foreach input [[$driver getInst] getITerms] {
                        if {[$input isInputSignal]} {
                            lappend inputs "[[$driver getInst] getName]/[[$input getMTerm] getName]"
                        }
                    }
                }
                if {[llength $inputs] != 1} {
                    puts "hold: $name has no single buffer in front of it, left"
                    continue
                }
                set pin [get_pins [lindex $inputs 0]]
            }
            foreach cell $chosen {
                insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_mend -net_name hold_mend_net
            }
            if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
                insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name hold_mend_drive -net_name hold_mend_drive_net
            }
            incr mends
        }
        puts "hold: $mends delay cells"

        # LEGALIZE AND ROUTE
        # Cells that were there before stay locked while the new and resized ones are legalized; a net
        # whose pins, cells or cell positions changed loses its wire and is routed again.
        remove_fillers
        set locked {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set after [net_signatures]
        set rerouted 0
        dict for {name pins} $after {
            if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rerouted
        }
        puts "round $round: $rerouted nets to route again"
        puts $log "round $round edits: [llength $chained] chain buffers removed, $electrical_edits electrical, $skew_stages skew stages, $mends hold cells, $rerouted nets routed again"
        global_route -end_incremental
        # The fill goes back before a round that changed nothing ends the loop: a break ahead of it
        # left the top's rows without fill (sign-off's NW.b and pSD.b at every gap between cells).
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        if {$rerouted == 0} break
        check_placement -verbose
        detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
        repair_routed_antennas $build_dir/reports/eco_antenna.rpt $build_dir/reports/eco_drc.rpt
    }
    close $log
} elseif {[llength $mends]} {
    global_route -start_incremental
    apply_hold_mends $mends
    remove_fillers
    detailed_placement
    foreach inst [$block getInsts] {
        if {![string match hold_mend* [$inst getName]]} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
    repair_routed_antennas $build_dir/reports/eco_antenna.rpt $build_dir/reports/eco_drc.rpt
}

# The top keeps its best round's database, which is the routed state that round timed.
if {$level eq "cll_top" && [info exists best_round]} {
    set log [open $build_dir/reports/eco_rounds.txt a]
    if {$best_round != $round} {
        puts "eco: keeping round $best_round ($best_score) over round $round"
        puts $log "kept round $best_round"
        close $log
        file copy -force $eco_dir/round$best_round.odb $build_dir/5_eco.odb
    } else {
        puts $log "kept round $round"
        close $log
        save_stage 5_eco
    }
} else {
    save_stage 5_eco
}
