# BOUNDARY REPAIR, TOP
# Run by the top's final stage (final.tcl) in a session of its own, on the ECO's database. The ECO
# judges the top on the carrier's Liberty views, and on the layout of 728a60c the flat timing of
# both levels found what those views hide:
# - recovery -0.185 ns at 278 of u_carrier1's clk_half registers, from u_carrier_reset1/stage, an
#   sg13g2_sdfrbpq_1 whose Q drove 0.248 pF with a 1.56 ns edge (the views read +0.189 ns);
# - clk_dsp setup -0.219 ns from u_cancel_sum into u_carrier0's cancel_in, through an sg13g2_buf_2
#   that drove 0.262 pF with a 0.835 ns edge into the carrier's input buffer (the views read +0.040);
# - u_carrier1's clock pins 0.174 ns apart at the slow corner (clk_half first), against 0.15.
# The views are timed with ideal input edges (the carrier's SDC has no driving cell, see its
# heading) and with the flow's nominal extraction, so a path into a carrier pin costs more inside
# the carrier than the views say (0.26 to 0.47 ns on those pins). Each round here times the
# database flat at the slow and fast corners (boundary_flat.tcl) and on the views in each mode and
# corner as the ECO does (corner_sessions.tcl). On the boundary paths that flat timing finds within
# the margin it then sizes the top's cells by trial on this session's timing, buffers slow stages,
# delays the earliest clock pin of a carrier whose pins spread too far, takes a tree pad off a
# carrier clock pin that arrives late against the same clock's pins on the other carriers, and off
# a top sink that is its clock's latest by too much, and takes pad buffers off the clock of a top
# register that launches into a carrier too late after its earliest capture of
# another DSP clock; a round whose views miss setup also sizes as the ECO does. Rounds end when
# flat timing is met at both corners, every window is narrow, no edge, crossing or late carrier
# pin is left to fix and the views meet setup, or after the last; the best round is kept (ranked below).
source [file join [file dirname [info script]] .. open_level.tcl]
source [file join [file dirname [info script]] .. antennas.tcl]
source [file join [file dirname [info script]] .. corner_sessions.tcl]
set ::clock_tree_built 1

# One corner in the session, as in the ECO.
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
read_liberty $abstract_dir/cll_carrier_slow.lib
read_db $build_dir/5_eco.odb
source $platform_dir/setRC.tcl
read_flow_sdc
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The route stage's layers and shares, as in the ECO.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05

set dir $build_dir/boundary
file mkdir $dir
set carrier_build $project_dir/build/cll_carrier
set margin 0.1
# A stage on a boundary path is slow when a gate takes over 0.5 ns and leaves an edge over 0.4 ns,
# or a register leaves an edge over 0.4 ns (its clock-to-output delay is its own).
set slow_delay 0.5
set slow_edge 0.4
# A carrier whose clock pins spread over 0.12 ns at the slow corner (limit 0.15) gets one
# sg13g2_buf_8 in front of its earliest pin's leaf buffer. On the layout of 728a60c that stage
# added 0.217 ns at the slow corner and 0.120 ns at the fast one (u_carrier1's clk_half, from 0.173
# to 0.108 ns slow), so a narrower window is left alone.
set window_target 0.12
# Hold slack that flat timing must leave at a top register at the fast corner.
set hold_target 0.02
# A register of the top that launches into a carrier across DSP clocks (a carrier reset's stage
# flop) more than 0.5 ns after the carrier's earliest capture at the slow corner (limit 0.6) loses
# pad buffers that the tree stage put on its own clock branch, about 0.107 ns each at the slow
# corner and 0.046 ns at the fast one (u_carrier_reset1/stage at -0.615 ns on the layout of
# 5c9c77c), as long as its latest capture stays within 0.5 ns of it.
set crossing_target 0.5
set pad_step 0.107
# A carrier clock pin that arrives more than 0.15 ns after the same clock's earliest pin on the
# four carriers at the slow corner loses the nearest tree pad on its own branch. Each carrier's
# clk_qtr registers spread 0.33 ns after its pin, so a carrier pin that is late against the other
# carriers adds to the skew within that clock one for one: on the layout of 0113bdb, after routing,
# u_carrier1/clk_qtr read 2.260 ns against 1.986 ns at u_carrier2 (the tree stage had them within
# 0.075 ns), and skew within clk_qtr read 0.608 ns (limit 0.6), from u_carrier2's earliest register
# to u_carrier1's latest. The window rule then delayed u_carrier1's other two pins to match, which
# took skew within clk_dsp and clk_half to 0.547 and 0.576 ns. A pad is a sg13g2_buf_8, about
# 0.11 ns at the slow corner.
set spread_target 0.15
# A top sink that is its DSP clock's latest, more than 0.57 ns after the clock's earliest sink at
# the slow corner (limit 0.6), loses the nearest pad on its own branch. On the layout of 0113bdb
# the channel-table SRAM's clk_qtr pin, behind a sink pad of 0.24 ns, read 4.046 ns against
# 3.443 ns at u_carrier2's earliest register once u_carrier1's pin had lost its tree pad.
set skew_target 0.57
# On the layout of d4c3244 round 2 met every target, round 3 read -0.057 ns flat, and round 4's
# incremental detailed route crashed in the router's pin access (signal 11), which ended the stage
# without a database. Rounds end after round 3, and the best round is kept as before.
set last_round 3

# The carrier's final layout, extracted once as sign-off extracts it.
exec sh -c "ECO_ROLE=extract ECO_DB=$carrier_build/6_final.odb ECO_OUT=$dir/carrier \
    openroad -no_init -no_splash -threads 1 -exit $project_dir/flow/scripts/corner_timing.tcl >$dir/carrier.extract.log 2>&1"

# FLAT SESSIONS
# Both corners side by side, four threads each, on the round's netlist and its extraction (written
# by time_corners). A session that does not finish fails the stage.
proc flat_sessions {round} {
    global dir project_dir carrier_build margin
    write_verilog $dir/round$round.v
    set lines [list]
    foreach corner {slow fast} {
        set prefix $dir/round${round}_flat_$corner
        file delete $prefix.status $prefix.summary
        set env "FLAT_MODE=func FLAT_CORNER=$corner TOP_NETLIST=$dir/round$round.v TOP_SPEF=$dir/round$round.$corner.spef"
        append env " CARRIER_NETLIST=$carrier_build/6_final.v CARRIER_SPEF=$dir/carrier.$corner.spef"
        append env " BOUNDARY_OUT=$prefix BOUNDARY_MARGIN=$margin"
        lappend lines "( $env sta -no_splash -threads 4 -exit $project_dir/flow/scripts/top/boundary_flat.tcl\
            >$prefix.log 2>&1; echo \$? >$prefix.status ) &"
    }
    lappend lines wait
    exec sh -c [join $lines \n]
    foreach corner {slow fast} {
        set prefix $dir/round${round}_flat_$corner
        if {![file exists $prefix.status] || [string trim [exec cat $prefix.status]] ne "0"
            || ![file exists $prefix.summary]} {
            error "flat timing of round $round at the $corner corner did not finish ($prefix.log)"
        }
    }
}

proc read_lines {file} {
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    return $lines
}

# Clock pin arrivals by carrier: a dict carrier -> clock -> time.
proc read_clocks {file} {
    set arrivals [dict create]
    foreach line [read_lines $file] {
        lassign $line carrier clock time
        dict set arrivals $carrier $clock $time
    }
    return $arrivals
}

proc window {times} {
    return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# Crossings into the carriers by launching clock pin (boundary_flat.tcl): a dict
# pin -> {low low_capture high high_capture}, the most negative and most positive skew.
proc read_crossings {file} {
    set crossings [dict create]
    foreach line [read_lines $file] {
        if {[lindex $line 0] ne "crossing"} {
            error "unparsed line in $file: $line"
        }
        lassign $line - pin clock low low_capture high high_capture
        dict set crossings $pin [list $low $low_capture $high $high_capture]
    }
    return $crossings
}

# The tree stage's pad buffers (tree_pad, sink_pad) on a clock pin's own branch: walking up from
# the pin while each net has a single load, the pads met, nearest the pin first.
proc own_pads {clock_pin} {
    set net [[sta::sta_to_db_pin [get_pins $clock_pin]] getNet]
    set pads {}
    while {$net ne "NULL"} {
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "NULL" || $loads != 1 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        if {[regexp {(^|/)(tree_pad|sink_pad)} [$driver getName]]} {
            lappend pads $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return $pads
}

# Takes a pad buffer out: its load goes to the pad's input net. Returns the load's instance name.
proc remove_pad {pad} {
    set out [[$pad findITerm X] getNet]
    set in [[$pad findITerm A] getNet]
    set load ""
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] eq $pad} continue
        set load [[$iterm getInst] getName]
        $iterm disconnect
        $iterm connect $in
    }
    if {$load eq ""} {
        error "pad [$pad getName] drives nothing"
    }
    [$pad findITerm A] disconnect
    [$pad findITerm X] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $out
    return $load
}

proc read_round_spef {round} {
    global dir
    sta::set_path_divider |
    read_spef $dir/round$round.slow.spef
    sta::set_path_divider /
}

# EDGES AT THE BOUNDARY
# Carrier input pins whose edge is over 0.9 of the views' 0.45 ns in any scene's electrical report
# (written by time_corners). A buffer that the ECO put beside its driver still left 0.49 ns at
# u_carrier2/cancel_in[13], at the far end of its wire. The placement buffers every input port,
# test_mode included, so a slow load on a net that a port drives itself stops the stage.
proc edge_misses {round} {
    global dir
    set pins {}
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        set check ""
        foreach line [read_lines $dir/round${round}_$scene.electrical] {
            if {[regexp {^max (slew|capacitance|fanout)} $line -> check]} continue
            if {$check ne "slew"} continue
            if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]*)\s*\((MET|VIOLATED)\)$} $line -> name limit value]} continue
            if {$limit <= 0 || $value <= 0.9 * $limit} continue
            set pin [get_pins -quiet $name]
            if {$pin eq "" || [get_property $pin direction] ne "input"} continue
            set port [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
            if {[llength $port] == 1 && [get_property $port direction] eq "input" && ![sta::is_clock $pin]} {
                error "$name in $scene has an edge of $value ns from port [get_full_name $port], which the placement left unbuffered"
            } elseif {[get_property [get_cells -of_objects $pin] ref_name] eq "cll_carrier" && ![sta::is_clock $pin]} {
                lappend pins [get_full_name $pin]
            }
        }
    }
    return [lsort -unique $pins]
}

# Total setup slack in ns over the given carrier pins, as this session times them. Each pin's paths
# gain only by their own cells, so the total counts every pin (the worst alone sat on the carrier
# reset's pin, which sizing does not reach).
proc target_slack {pins} {
    return [tcl::mathop::+ 0.0 {*}[lmap pin $pins {get_property $pin slack_max}]]
}

# The top's cells on the boundary paths, slowest stage first, then the registers that launch them.
proc sizing_candidates {stages} {
    set order {}
    dict for {pin entry} $stages {
        lassign $entry cell delay slew kind
        lappend order [list [regsub {/[^/]+$} $pin ""] [expr {$kind eq "gate" ? $delay : -1.0}]]
    }
    set names {}
    foreach entry [lsort -real -decreasing -index 1 $order] {
        if {[lindex $entry 0] ni $names} {
            lappend names [lindex $entry 0]
        }
    }
    return $names
}

# Every other drive of a cell's function in the library, by the kit's names (sg13g2_FUNCTION_DRIVE).
proc drive_options {master} {
    if {![regexp {^(sg13g2_\w+)_(\d+)$} $master -> base drive]} {
        return {}
    }
    set options {}
    foreach candidate [get_lib_cells -quiet ${base}_*] {
        set name [get_name $candidate]
        if {$name ne $master && [regexp "^${base}_\\d+\$" $name] && $name ni $options} {
            lappend options $name
        }
    }
    return [lsort $options]
}

set log [open $build_dir/reports/boundary_rounds.txt w]
for {set round 0} {1} {incr round} {
    write_db $dir/round$round.odb
    set figures [time_corners $dir/round$round.odb $dir/round$round]
    flat_sessions $round

    # Views: any setup, hold or electrical miss in any mode and corner.
    set view_open 0
    dict for {scene line} $figures {
        puts $log "round $round views $scene $line"
        array set figure $line
        if {$figure(setup_failing) > 0 || $figure(hold_failing) > 0 || $figure(slew) > 0
            || $figure(capacitance) > 0 || $figure(fanout) > 0} {
            set view_open 1
        }
    }
    # Flat: the worst slack of both corners (0 when met), and each carrier's clock pin window.
    set flat_worst 0.0
    set windows_open 0
    set windows_wide {}
    foreach corner {slow fast} {
        set prefix $dir/round${round}_flat_$corner
        set summary [exec cat $prefix.summary]
        puts $log "round $round flat $corner $summary"
        array set flat $summary
        set flat_worst [expr {min($flat_worst, $flat(setup_wns), $flat(hold_wns))}]
        set clocks($corner) [read_clocks $prefix.clocks]
        dict for {carrier times} $clocks($corner) {
            set width [window [dict values $times]]
            puts $log [format "round %d flat %s %s pins %s window %.3f" $round $corner $carrier $times $width]
            if {$width > 0.15} {
                incr windows_open
            }
            if {$corner eq "slow" && $width > $window_target} {
                lappend windows_wide $carrier
            }
        }
    }
    # Crossings into the carriers: over the limit at either corner counts against the round; a
    # launch over the target at the slow corner with pads on its own branch gets fixed.
    set crossings_over 0
    set crossings_late [dict create]
    foreach corner {slow fast} {
        dict for {pin entry} [read_crossings $dir/round${round}_flat_$corner.crossings] {
            lassign $entry low low_capture high high_capture
            if {abs($low) > 0.6 || abs($high) > 0.6} {
                incr crossings_over
                puts $log [format "round %d flat %s crossing %s %.3f to %s, %.3f to %s: over 0.6 ns" $round $corner \
                    $pin $low $low_capture $high $high_capture]
            }
            if {$corner ne "slow"} continue
            if {$low < -$crossing_target} {
                set pads [own_pads $pin]
                set count [expr {min([llength $pads], int(ceil((-$crossing_target - $low) / $pad_step - 1e-6)),
                    int(floor(($crossing_target - $high) / $pad_step)))}]
                puts $log [format "round %d flat slow crossing %s %.3f to %s (latest %.3f): %d pads on its branch, %d to remove" \
                    $round $pin $low $low_capture $high [llength $pads] $count]
                if {$count > 0} {
                    dict set crossings_late $pin $count
                }
            } elseif {$high > $crossing_target} {
                puts $log [format "round %d flat slow crossing %s %.3f to %s: launches early, left to the tree stage" \
                    $round $pin $high $high_capture]
            }
        }
    }
    # Each DSP clock's pins across the four carriers, at the slow corner.
    set spreads_over 0
    set spread_late [dict create]
    foreach clock {clk_dsp clk_half clk_qtr} {
        set times [dict create]
        dict for {carrier pins} $clocks(slow) {
            if {![dict exists $pins $clock]} {
                error "round $round: no slow arrival for $carrier/$clock"
            }
            dict set times $carrier [dict get $pins $clock]
        }
        set earliest [tcl::mathfunc::min {*}[dict values $times]]
        set spread [window [dict values $times]]
        puts $log [format "round %d flat slow %s pins across the carriers %.3f to %.3f ns, spread %.3f" $round $clock \
            $earliest [tcl::mathfunc::max {*}[dict values $times]] $spread]
        if {$spread > $spread_target} {
            incr spreads_over
        }
        dict for {carrier time} $times {
            if {$time - $earliest <= $spread_target} continue
            set pads [own_pads $carrier/$clock]
            set others [lmap {other other_time} [dict get $clocks(slow) $carrier] {
                expr {$other eq $clock ? [continue] : $other_time}}]
            set opened [expr {[tcl::mathfunc::max {*}$others] - ($time - $pad_step)}]
            puts $log [format "round %d flat slow %s/%s at %.3f ns, %.3f after the earliest carrier: %d pads on its branch, window %.3f without one" \
                $round $carrier $clock $time [expr {$time - $earliest}] [llength $pads] $opened]
            # The window is the specification's limit: a pad that the window rule put in front of this
            # pin stays (u_carrier1/clk_half took one in round 1 and lost its tree pad in round 2 on the
            # layout of 0113bdb, which opened the window to 0.137 ns again).
            if {[llength $pads] && $opened <= $window_target} {
                dict set spread_late $carrier/$clock [[lindex $pads 0] getName]
            }
        }
    }
    # Each DSP clock's spread over all its sinks.
    set skews_over 0
    set sink_late [dict create]
    set ends [dict create]
    foreach line [read_lines $dir/round${round}_flat_slow.sinks] {
        if {[lindex $line 0] ne "sink" || [llength $line] != 5} {
            error "unparsed line in $dir/round${round}_flat_slow.sinks: $line"
        }
        lassign $line - clock kind time pin
        dict set ends $clock $kind [list $time $pin]
    }
    foreach clock {clk_dsp clk_half clk_qtr} {
        if {![dict exists $ends $clock earliest] || ![dict exists $ends $clock latest]} {
            error "round $round: no sinks of $clock in $dir/round${round}_flat_slow.sinks"
        }
        lassign [dict get $ends $clock earliest] early_time early_pin
        lassign [dict get $ends $clock latest] late_time late_pin
        set skew [expr {$late_time - $early_time}]
        puts $log [format "round %d flat slow %s sinks %.3f (%s) to %.3f ns (%s), skew %.3f" $round $clock \
            $early_time $early_pin $late_time $late_pin $skew]
        if {$skew > 0.6} {
            incr skews_over
        }
        if {$skew <= $skew_target || [regexp {^u_carrier[0-3]/} $late_pin]} continue
        set pads [own_pads $late_pin]
        puts $log "round $round flat slow $late_pin is the latest $clock sink: [llength $pads] pads on its branch"
        if {[llength $pads]} {
            dict set sink_late $late_pin [[lindex $pads 0] getName]
        }
    }
    flush $log
    # Rounds rank by the views first (what sign-off judges), then the clock pin windows, the
    # crossings and the clocks' skews over their limits, then the clocks whose pins spread over the
    # target across the carriers, then the flat worst slack; a later round wins a tie.
    set score [list $view_open [expr {$windows_open + $crossings_over + $skews_over}] $spreads_over [expr {-$flat_worst}]]
    puts [format "boundary round %d: views %s, %d clock pin windows over 0.15 ns, %d crossings over 0.6 ns, %d clocks with skew over 0.6 ns, %d clocks spread over %.2f ns across the carriers, flat worst slack %.3f ns" \
        $round [expr {$view_open ? "open" : "clean"}] $windows_open $crossings_over $skews_over $spreads_over $spread_target $flat_worst]
    set better 1
    if {$round > 0} {
        foreach value $score best $best_score {
            if {$value != $best} {
                set better [expr {$value < $best}]
                break
            }
        }
    }
    if {$better} {
        set best_round $round
        set best_score $score
    }

    # Boundary paths within the margin at the slow corner.
    set paths [list]
    set stages [dict create]
    foreach line [read_lines $dir/round${round}_flat_slow.paths] {
        if {[lindex $line 0] eq "path"} {
            lappend paths $line
        } elseif {[lindex $line 0] eq "stage"} {
            lassign $line - pin cell delay slew kind
            if {[lindex $paths end 2] < $margin} {
                dict set stages $pin [list $cell $delay $slew $kind]
            }
        }
    }
    puts $log "round $round: [llength $paths] boundary paths within $margin ns, [dict size $stages] stages on them"
    set edge_pins [edge_misses $round]
    puts $log "round $round: [llength $edge_pins] carrier pins over 0.9 of their edge limit"
    # A round whose views still miss setup goes on as well: on the ECO's database of 5c9c77c flat
    # timing met in round 0 while the views read -0.062 ns; round 0's sizing left -0.039 ns at
    # two endpoints in round 1, where the stage ended on flat timing alone.
    set view_setup_open 0
    dict for {scene line} $figures {
        array set figure $line
        if {$figure(setup_failing) > 0} {
            set view_setup_open 1
        }
    }
    if {($flat_worst >= 0 && ![llength $windows_wide] && ![llength $edge_pins] && !$view_setup_open && ![dict size $crossings_late]
            && ![dict size $spread_late] && ![dict size $sink_late])
            || $round == $last_round} break

    global_route -start_incremental
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set edited {}

    # SIZING
    # The cells of the top on each boundary path within the margin are sized one at a time, each to
    # the drive of its function that gives the best total slack over the carrier pins that those paths
    # enter, as this session times them on the round's extraction; a size is kept only if it gains
    # 2 ps there and leaves the design's worst slack no lower than before or 0.02 ns. The top's part of a
    # path is timed here as flat timing times it, so what a size does to its driver's load is seen
    # (upsizing an sg13g2_inv_4 took 0.19 ns from the gate before it on the layout of 728a60c).
    read_round_spef $round
    set targets {}
    foreach path $paths {
        set pin [get_pins -quiet [lindex $path 3]]
        if {$pin ne ""} {
            lappend targets $pin
        }
    }
    set targets [lsort -unique $targets]
    set sized 0
    if {[llength $targets]} {
        set before [target_slack $targets]
        set design_floor [expr {min(0.02, [sta::worst_slack_cmd max] * 1e9)}]
        foreach pass {1 2} {
            foreach candidate [sizing_candidates $stages] {
                set cell [get_cells $candidate]
                set current [get_property $cell ref_name]
                set best_master $current
                set best_slack [target_slack $targets]
                foreach master [drive_options $current] {
                    replace_cell $cell [get_lib_cells $master]
                    set slack [target_slack $targets]
                    if {$slack > $best_slack + 0.002 && [sta::worst_slack_cmd max] * 1e9 >= $design_floor} {
                        set best_master $master
                        set best_slack $slack
                    }
                }
                replace_cell $cell [get_lib_cells $best_master]
                if {$best_master ne $current} {
                    puts $log [format "round %d: %s %s -> %s, total boundary slack %.3f ns" $round $candidate $current $best_master $best_slack]
                    lappend edited $candidate
                    incr sized
                }
            }
        }
        puts $log [format "round %d: %d cells sized, total slack of %d carrier pins on the views %.3f -> %.3f ns" $round $sized \
            [llength $targets] $before \
            [target_slack $targets]]
    }

    # SETUP ON THE VIEWS
    # The rerouting of a round can move a path of the top that had little slack (a recovery path of
    # u_rstgen into u_search read -0.014 ns after the first round on the layout of 728a60c), so a
    # round whose views miss setup at the slow corner in either mode sizes as the ECO does.
    set view_setup 0
    foreach scene {func_slow shift_slow} {
        array set figure [dict get $figures $scene]
        if {$figure(setup_failing) > 0} {
            set view_setup 1
        }
    }
    # Buffering is allowed here: a gate with no larger drive can only be helped by a buffer (the
    # sg13g2_xor2_1 into u_cancel_sum/low_bits[7] took 0.385 ns into 0.022 pF with a 0.314 ns edge,
    # and the views read -0.005 ns there in every round on the layout of 0113bdb, with nothing
    # resized). A new buffer and its nets are routed like every other edit.
    # Buffering on the routed database can stop with RSZ-0074 where a net's global route misses a
    # pin (u_cancel_sum on the layout of d2f8b53); that round then sizes only, as the ECO does.
    if {$view_setup} {
        if {[catch {repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
                -skip_buffer_removal} message]} {
            puts $log "round $round: repair_timing with buffering stopped ($message), sizing only"
            repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_pin_swap -skip_buffering \
                -skip_gate_cloning -skip_buffer_removal
        }
        set resized 0
        set added 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $masters $name]} {
                if {$name ni $edited} {
                    lappend edited $name
                    incr added
                }
            } elseif {[dict get $masters $name] ne [[$inst getMaster] getName] && $name ni $edited} {
                lappend edited $name
                incr resized
            }
        }
        puts $log "round $round: setup on the views missed, repair_timing resized $resized more cells and added $added"

        # repair_timing left that endpoint as it was (nothing resized or added in round 0 of the
        # layout of 0113bdb), so an endpoint that still misses setup on the views, whose driver is a
        # gate with no larger drive and leaves an edge over 0.25 ns, gets an sg13g2_buf_4 at that
        # gate's output, beside it: the gate then drives only the buffer's input, and the register
        # sees a sharp edge, which also shortens its setup time.
        foreach scene {func_slow shift_slow} {
            foreach line [read_lines $dir/round${round}_$scene.setup] {
                lassign $line name slack
                if {$slack >= 0} continue
                set pin [get_pins -quiet $name]
                if {$pin eq ""} continue
                set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
                if {[llength $driver] != 1} continue
                set driver_cell [get_cells -of_objects $driver]
                set driver_name [get_full_name $driver_cell]
                set ref [get_property $driver_cell ref_name]
                if {$driver_name in $edited || [string match sg13g2_buf_* $ref] || [string match sg13g2_*df* $ref]
                    || [llength [drive_options $ref]]} continue
                set slew [expr {max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall])}]
                if {$slew <= 0.25} continue
                set inst [sta::sta_to_db_inst $driver_cell]
                set location [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
                set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $driver]] \
                    -location $location -buffer_name boundary_setup -net_name boundary_setup_net]
                lappend edited $driver_name [get_full_name $buffer]
                puts $log [format "round %d: %s misses setup on the views (%s %.3f ns); %s (%s, edge %.3f ns) gets sg13g2_buf_4 %s" \
                    $round $name $scene $slack $driver_name $ref $slew [get_full_name $buffer]]
            }
        }
    }

    # SLOW STAGES
    # A register whose output edge is over 0.4 ns, or a gate that is not a buffer and both takes over
    # 0.5 ns and leaves an edge over 0.4 ns, gets an sg13g2_buf_8 at its output (the carrier reset's
    # stage flop drove 0.248 pF with a 1.56 ns edge). Its nets are judged on the next extraction. A
    # buffer behind a gate that only drives the next buffer adds its own delay: behind an
    # sg13g2_o21ai_1 of 0.397 ns with a 0.448 ns edge it took the boundary from -0.055 to -0.216 ns
    # on the layout of 728a60c, so a slow edge alone is left to sizing.
    dict for {pin entry} $stages {
        lassign $entry cell delay slew kind
        set inst_name [regsub {/[^/]+$} $pin ""]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || $inst_name in $edited} continue
        if {[string match sg13g2_buf_* $cell]} continue
        if {$kind eq "launch" ? $slew <= $slow_edge : ($delay <= $slow_delay || $slew <= $slow_edge)} continue
        set net [[$inst findITerm [lindex [split $pin /] end]] getNet]
        set location [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -location $location \
            -buffer_name boundary_stage -net_name boundary_stage_net]
        puts $log [format "round %d: %s (%s, %.3f ns, edge %.3f ns) gets sg13g2_buf_8 %s at its output" $round $inst_name \
            $cell $delay $slew [get_full_name $buffer]]
        lappend edited $inst_name [get_full_name $buffer]
    }

    # HOLD AT THE TOP'S REGISTERS
    # The views meet hold where flat timing does not: on the layout of 0113bdb carrier 3's tx_data
    # into u_dac_sum/fourth read -0.029 ns at the fast corner, the views +0.000 or better. A top
    # register whose data pin misses hold in the fast flat session, or keeps less than 0.02 ns, gets
    # an sg13g2_dlygate4sd1_1 in front of that pin, beside it; its setup is judged on the next round.
    set hold_pins {}
    foreach line [read_lines $dir/round${round}_flat_fast.holds] {
        lassign $line kind name slack
        if {$kind eq "hold" && $slack < $hold_target} {
            lappend hold_pins $name
        }
    }
    foreach name [lsort -unique $hold_pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set cell [get_cells -of_objects $pin]
        set location [lmap value [[sta::sta_to_db_inst $cell] getLocation] {expr {double($value) / $dbu}}]
        set buffer [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -location $location \
            -buffer_name boundary_hold -net_name boundary_hold_net]
        lappend edited [get_full_name $buffer]
        puts $log "round $round: $name misses hold in flat timing at the fast corner, gets sg13g2_dlygate4sd1_1 [get_full_name $buffer]"
    }

    # EDGES
    # A carrier pin over its edge gets an sg13g2_buf_8 4 um above it, which takes over the wire's far end.
    foreach name $edge_pins {
        set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
        set point [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yMax]) / $dbu + 4.0}]]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name] -location $point \
            -buffer_name boundary_pin -net_name boundary_pin_net]
        lappend edited [get_full_name $buffer]
        puts $log "round $round: $name gets sg13g2_buf_8 [get_full_name $buffer] beside it"
    }

    # CARRIER CLOCK PINS
    # A pin late against the other carriers loses a pad (see spread_target). The earliest pin of a
    # carrier whose pins spread over the target at the slow corner gets one buffer stage in front
    # of its leaf buffer, unless that carrier loses a pad in this round. A top sink that is its
    # clock's latest and too late (see skew_target) loses a pad.
    set padded_carriers {}
    dict for {pin name} $spread_late {
        set pad [$block findInst $name]
        lappend edited [remove_pad $pad]
        lappend padded_carriers [lindex [split $pin /] 0]
        puts $log "round $round: $pin arrives late against the other carriers, loses pad $name"
    }
    dict for {pin name} $sink_late {
        set pad [$block findInst $name]
        lappend edited [remove_pad $pad]
        puts $log "round $round: $pin is its clock's latest sink, loses pad $name"
    }
    # A carrier that loses a pad is judged again in the next round: in round 0 of the layout of
    # 0113bdb u_carrier0/clk_half took a window pad while u_carrier0/clk_qtr lost its tree pad,
    # which left clk_half 0.056 ns after clk_qtr and the carrier's clk_qtr to clk_half crossing
    # skew at 0.604 ns.
    foreach carrier [lsort -unique $windows_wide] {
        if {$carrier in $padded_carriers} continue
        set times [dict get $clocks(slow) $carrier]
        set width [window [dict values $times]]
        if {$width <= $window_target} continue
        set earliest ""
        dict for {clock time} $times {
            if {$earliest eq "" || $time < [dict get $times $earliest]} {
                set earliest $clock
            }
        }
        set count 1
        set net [[[$block findInst $carrier] findITerm $earliest] getNet]
        set leaf NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf [$iterm getInst]
            }
        }
        if {$leaf eq "NULL"} {
            error "$carrier/$earliest has no driver"
        }
        set leaf_input [get_pins [$leaf getName]/A]
        set location [lmap value [$leaf getLocation] {expr {double($value) / $dbu}}]
        for {set index 0} {$index < $count} {incr index} {
            set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $leaf_input -location $location \
                -buffer_name carrier_pin_delay -net_name carrier_pin_delay_net]
            lappend edited [get_full_name $buffer]
        }
        puts $log [format "round %d: %s/%s at %.3f ns in a window of %.3f ns gets %d sg13g2_buf_8 in front of %s" \
            $round $carrier $earliest [dict get $times $earliest] $width $count [$leaf getName]]
    }
    # CROSSING LAUNCH PADS
    dict for {pin count} $crossings_late {
        set pads [lrange [own_pads $pin] 0 [expr {$count - 1}]]
        foreach pad $pads {
            set name [$pad getName]
            lappend edited [remove_pad $pad]
            puts $log "round $round: $pin loses pad $name"
        }
    }
    flush $log

    # LEGALIZE AND ROUTE
    # Cells that were there before and kept their master stay locked; each net of an edited cell
    # loses its wire and is routed again.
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
    set rerouted {}
    foreach name [lsort -unique $edited] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend rerouted [$net getName]
        }
    }
    foreach name [lsort -unique $rerouted] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts $log "round $round: [llength [lsort -unique $edited]] cells edited, [llength [lsort -unique $rerouted]] nets routed again"
    global_route -end_incremental
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    detailed_route -output_drc $build_dir/reports/boundary_drc.rpt -droute_end_iter 64 -verbose 1
    repair_routed_antennas $build_dir/reports/boundary_antenna.rpt $build_dir/reports/boundary_drc.rpt
}

puts $log "kept round $best_round ($best_score)"
close $log
puts "boundary: keeping round $best_round ($best_score)"
file copy -force $dir/round$best_round.odb $build_dir/5_boundary.odb
