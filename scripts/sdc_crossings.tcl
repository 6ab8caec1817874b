set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set dsp_clocks {clk_dsp clk_half clk_qtr}
set exception_commands {set_multicycle_path set_false_path set_max_delay set_min_delay set_clock_groups}
set started [clock milliseconds]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "FAIL sdc crossings [setting CROSSINGS_LEVEL cll_carrier]: $message"
    exit 1
}

proc shown {path} {
    global project_dir
    if {[string first $project_dir/ $path] == 0} {
        return [string range $path [string length $project_dir/] end]
    }
    return $path
}

# INTERCEPTION
# Each exception command records its arguments, resolved where it is called (under the current
# instance that open_flat.tcl sets for a carrier), and is then applied unchanged. Input and
# output delays are recorded where set_input_delay and set_output_delay hand each port to the
# timer, so a port has exactly the clocks the timer was given.
namespace eval crossings {
    variable records {}
    variable port_clocks {}
    variable replaying 0
    variable instance ""
}

# The SDC line of a command. read_sdc counts the lines of each command it evaluates, and a
# command inside a loop, a condition or the block that open_flat.tcl evaluates is found by its
# text.
proc crossings::where {frame} {
    set script [info script]
    set command [dict get $frame cmd]
    set counted [expr {[file extension $script] eq ".sdc" && [info exists ::sta::include_line]}]
    if {$counted && [dict exists $frame proc] && [dict get $frame proc] eq "::sta::include_file"
        && [dict exists $frame line] && [dict get $frame line] == 1} {
        return "[shown $script]:[expr {$::sta::include_line - [regexp -all {\n} [string trimright $command]]}]"
    }
    foreach file [lsort -unique [list $script $::carrier_sdc]] {
        if {[file extension $file] ne ".sdc" || ![file readable $file]} continue
        set handle [open $file]
        set text [read $handle]
        close $handle
        set at [string first $command $text]
        if {$at >= 0 && [string first $command $text [expr {$at + 1}]] < 0} {
            return "[shown $file]:[expr {[regexp -all {\n} [string range $text 0 $at]] + 1}]"
        }
    }
    if {$counted} {
        return "[shown $script]:$::sta::include_line"
    }
    return [shown $script]
}

# Objects of one argument, found as OpenSTA finds them: an object as it is, a name first as a
# clock, then an instance, a port, a pin or a net, each tried only where the option takes it.
proc crossings::resolve {objects kinds} {
    set found {}
    set missing {}
    set objects [string map {\\ \\\\} $objects]
    foreach object $objects {
        if {[llength $object] > 1} {
            lassign [resolve $object $kinds] more absent
            lappend found {*}$more
            lappend missing {*}$absent
        } elseif {[sta::is_object $object]} {
            lappend found [list [sta::object_type $object] $object]
        } elseif {$object ne ""} {
            set matches {}
            foreach kind $kinds {
                set matches [get_$kind -quiet $object]
                if {[llength $matches]} break
            }
            if {![llength $matches]} {
                lappend missing $object
            }
            foreach match $matches {
                lappend found [list [sta::object_type $match] $match]
            }
        }
    }
    return [list $found $missing]
}

proc crossings::record {command arguments frame} {
    variable records
    variable replaying
    set entry [dict create command $command source [dict get $frame cmd] where [expr {$replaying ? "" : [where $frame]}] \
        instance $::crossings::instance unresolved {}]

    if {$command eq "set_clock_groups"} {
        set groups {}
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            if {[lindex $arguments $index] eq "-group"} {
                incr index
                lassign [resolve [lindex $arguments $index] {clocks}] found missing
                if {[llength $missing] || ![llength $found]} {
                    dict lappend entry unresolved "-group {[lindex $arguments $index]} matches no clock"
                }
                lappend groups [lsort -unique [lmap object $found {get_name [lindex $object 1]}]]
            }
        }
        dict set entry groups $groups
        lappend records $entry
        return
    }

    set rest $arguments
    sta::parse_key_args $command rest keys {-from -rise_from -fall_from -to -rise_to -fall_to -comment} \
        flags {-setup -hold -rise -fall -start -end -reset_path -ignore_clock_latency -probe} 0
    foreach side {from to} {
        set given {}
        foreach key [list -$side -rise_$side -fall_$side] {
            if {[info exists keys($key)]} {
                lappend given $keys($key)
            }
        }
        if {![llength $given]} {
            dict lappend entry unresolved "no -$side, so it reaches every [expr {$side eq "from" ? "startpoint" : "endpoint"}]"
            dict set entry $side {}
            continue
        }
        lassign [resolve $given {clocks cells ports pins}] found missing
        foreach name $missing {
            dict lappend entry unresolved "-$side $name matches nothing"
        }
        if {![llength $found] && ![llength $missing]} {
            dict lappend entry unresolved "-$side matches nothing"
        }
        dict set entry $side $found
    }

    set throughs {}
    for {set index 0} {$index < [llength $rest]} {incr index} {
        set word [lindex $rest $index]
        if {$word ni {-through -rise_through -fall_through}} continue
        incr index
        lassign [resolve [lindex $rest $index] {cells ports pins nets}] found missing
        foreach name $missing {
            dict lappend entry unresolved "$word $name matches nothing"
        }
        if {![llength $found] && ![llength $missing]} {
            dict lappend entry unresolved "$word matches nothing"
        }
        lappend throughs $found
    }
    dict set entry through $throughs
    lappend records $entry
}

# OpenSTA reads its own call frames as lists to find the SDC line, so no command below may
# hold {*}.
proc crossings::intercept {} {
    foreach command $::exception_commands {
        rename ::$command ::crossings::applied_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            ::crossings::record COMMAND $args [info frame -1]
            if {$::crossings::replaying} return
            uplevel 1 [linsert $args 0 ::crossings::applied_COMMAND]
        }]
    }
    rename ::current_instance ::crossings::applied_current_instance
    proc ::current_instance {{instance ""}} {
        set ::crossings::instance $instance
        uplevel 1 [list ::crossings::applied_current_instance $instance]
    }
    foreach command {set_input_delay_cmd set_output_delay_cmd} {
        rename ::sta::$command ::crossings::applied_$command
        proc ::sta::$command {args} [string map [list COMMAND $command] {
            set pin [lindex $args 0]
            set clock [lindex $args 2]
            if {$clock ne "NULL"} {
                dict lappend ::crossings::port_clocks [get_full_name $pin] [get_name $clock]
            }
            uplevel 1 [linsert $args 0 ::crossings::applied_COMMAND]
        }]
    }
}

# CLOCKS OF OBJECTS
# A register's clocks are those that the timer brings to its clock pins, so they come from the
# netlist and the clock definitions, never from names. all_registers -clock is not used for
# this: at the top it counts every register behind the swallowing gates as a clk_dsp register
# too, which the timer does not time on clk_dsp. A port has the clocks of its input and output
# delays and of the clocks defined on it. Any other pin, a net or a -through instance has the
# clocks of the startpoints in its fan-in (launch) or of the endpoints in its fan-out (capture),
# traced through disabled and constant arcs as well.
proc crossings::map_registers {} {
    variable register_clocks {}
    variable clock_sources {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_full_name [$pin instance]]
        foreach clock [get_property $pin clocks] {
            dict lappend register_clocks $cell [get_name $clock]
        }
    }
    dict for {cell clocks} $register_clocks {
        dict set register_clocks $cell [lsort -unique $clocks]
    }
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict lappend clock_sources [get_full_name $source] [get_name $clock]
        }
    }
}

proc crossings::port_of {name} {
    variable port_clocks
    variable clock_sources
    set clocks {}
    if {[dict exists $port_clocks $name]} {
        lappend clocks {*}[dict get $port_clocks $name]
    }
    if {[dict exists $clock_sources $name]} {
        lappend clocks {*}[dict get $clock_sources $name]
    }
    return $clocks
}

# Clocks of the startpoints or endpoints of pins, and the names of those that have none.
proc crossings::reach {pins side} {
    variable register_clocks
    if {$side eq "launch"} {
        set ends [get_fanin -to $pins -startpoints_only -flat -trace_arcs all]
    } else {
        set ends [get_fanout -from $pins -endpoints_only -flat -trace_arcs all]
    }
    set clocks {}
    set unclocked {}
    foreach pin $ends {
        if {[$pin is_top_level_port]} {
            set found [port_of [get_full_name $pin]]
        } else {
            set cell [get_full_name [$pin instance]]
            set found [expr {[dict exists $register_clocks $cell] ? [dict get $register_clocks $cell] : {}}]
        }
        if {![llength $found]} {
            lappend unclocked [get_full_name $pin]
        }
        lappend clocks {*}$found
    }
    return [list [lsort -unique $clocks] [llength $ends] $unclocked]
}

# {clocks description problem} of one object on the launch or capture side.
proc crossings::clocks_of {object side} {
    variable register_clocks
    lassign $object type handle
    set name [get_full_name $handle]
    switch $type {
        Clock {
            return [list [list $name] "clock $name" ""]
        }
        Port {
            set pin [[sta::top_instance] find_pin [get_name $handle]]
            if {$pin eq "NULL" || $pin eq ""} {
                return [list {} "port $name" "port $name is no port of the top"]
            }
            set clocks [port_of [get_name $handle]]
            if {![llength $clocks]} {
                return [list {} "port $name" "port $name has no input or output delay and no clock"]
            }
            return [list [lsort -unique $clocks] "port $name" ""]
        }
        Instance {
            if {[dict exists $register_clocks $name]} {
                return [list [dict get $register_clocks $name] "register $name" ""]
            }
            if {[$handle is_leaf]} {
                return [list {} "cell $name" "cell $name is no clocked register"]
            }
            set clocks {}
            set count 0
            dict for {cell found} $register_clocks {
                if {[string first $name/ $cell] == 0} {
                    lappend clocks {*}$found
                    incr count
                }
            }
            if {!$count} {
                return [list {} "instance $name" "instance $name holds no clocked register"]
            }
            return [list [lsort -unique $clocks] "instance $name ($count registers)" ""]
        }
        Pin {
            if {[$handle is_top_level_port]} {
                return [clocks_of [list Port [get_ports $name]] $side]
            }
            set cell [get_full_name [$handle instance]]
            if {[dict exists $register_clocks $cell]} {
                return [list [dict get $register_clocks $cell] "register pin $name" ""]
            }
            lassign [reach $handle $side] clocks count unclocked
            if {![llength $clocks] || [llength $unclocked]} {
                return [list $clocks "pin $name" "pin $name reaches [llength $unclocked] of $count [expr {$side eq "launch" ? "startpoints" : "endpoints"}] without a clock"]
            }
            return [list $clocks "pin $name" ""]
        }
    }
    return [list {} "$type $name" "$type $name is not a clock, register, pin or port"]
}

# {launch capture problems} through one -through argument: the clocks that can launch a path
# through it and those that can capture one.
proc crossings::through_clocks {objects} {
    variable register_clocks
    set pins {}
    set own {}
    foreach object $objects {
        lassign $object type handle
        switch $type {
            Pin - Net {
                lappend pins $handle
            }
            Port {
                lappend pins [[sta::top_instance] find_pin [get_name $handle]]
            }
            Instance {
                lappend pins {*}[get_pins -of_objects $handle]
            }
        }
        set name [get_full_name $handle]
        if {$type eq "Pin" && ![$handle is_top_level_port]} {
            set name [get_full_name [$handle instance]]
        }
        if {[dict exists $register_clocks $name]} {
            lappend own {*}[dict get $register_clocks $name]
        }
    }
    set problems {}
    set clocks {}
    set parts [lmap object $objects {expr {"[string tolower [lindex $object 0]] [get_full_name [lindex $object 1]]"}}]
    foreach side {launch capture} {
        lassign [reach $pins $side] found count unclocked
        lappend found {*}$own
        if {![llength $found]} {
            lappend problems "-through reaches no clocked [expr {$side eq "launch" ? "startpoint" : "endpoint"}]"
        } elseif {[llength $unclocked]} {
            lappend problems "-through reaches [llength $unclocked] of $count [expr {$side eq "launch" ? "startpoints" : "endpoints"}] without a clock, first [lindex $unclocked 0]"
        }
        lappend clocks [lsort -unique $found]
    }
    return [list {*}$clocks $problems [describe $parts]]
}

proc crossings::describe {parts} {
    set kinds {}
    foreach part $parts {
        set kind [lindex [split $part " "] 0]
        dict lappend kinds $kind $part
    }
    set words {}
    dict for {kind list} $kinds {
        if {[llength $list] == 1} {
            lappend words [lindex $list 0]
        } else {
            lappend words "[llength $list] ${kind}s"
        }
    }
    return [join $words ", "]
}

proc crossings::intersect {first second} {
    lsort -unique [lmap clock $first {expr {$clock in $second ? $clock : [continue]}}]
}

# {verdict reason}, with verdict ok or FAIL.
proc crossings::judge {entry} {
    global dsp_clocks
    set problems [dict get $entry unresolved]

    if {[dict get $entry command] eq "set_clock_groups"} {
        if {[llength $problems]} {
            return [list FAIL [join $problems "; "]]
        }
        set groups [dict get $entry groups]
        set grouped [lsort -unique [concat {*}$groups]]
        foreach first $dsp_clocks {
            foreach second $dsp_clocks {
                if {$first eq $second} continue
                set apart 0
                foreach group $groups {
                    if {($first in $group) != ($second in $group)} {
                        set apart 1
                    }
                }
                # A lone group is set apart from every other clock.
                if {[llength $groups] == 1 && ($first in $grouped) != ($second in $grouped)} {
                    set apart 1
                }
                if {$apart} {
                    return [list FAIL "$first and $second are in different clock groups"]
                }
            }
        }
        return [list ok "no two DSP clocks in different groups"]
    }

    set sides {}
    foreach {key side} {from launch to capture} {
        set clocks {}
        set parts {}
        foreach object [dict get $entry $key] {
            lassign [clocks_of $object $side] found part problem
            lappend clocks {*}$found
            lappend parts $part
            if {$problem ne ""} {
                lappend problems $problem
            }
        }
        dict set sides $side [lsort -unique $clocks]
        dict set sides ${side}_text [expr {[llength $parts] ? "[describe $parts] ([join [lsort -unique $clocks] { }])" : "nothing"}]
    }
    set text "from [dict get $sides launch_text] to [dict get $sides capture_text]"
    foreach objects [dict get $entry through] {
        lassign [through_clocks $objects] launch capture trouble parts
        lappend problems {*}$trouble
        dict set sides launch [intersect [dict get $sides launch] $launch]
        dict set sides capture [intersect [dict get $sides capture] $capture]
        append text " through $parts (launched by [join $launch { }], captured by [join $capture { }])"
    }
    if {[llength $problems]} {
        return [list FAIL "$text: [join [lsort -unique $problems] {; }]"]
    }

    set launch [intersect [dict get $sides launch] $dsp_clocks]
    set capture [intersect [dict get $sides capture] $dsp_clocks]
    set pairs {}
    foreach first $launch {
        foreach second $capture {
            if {$first ne $second} {
                lappend pairs "$first to $second"
            }
        }
    }
    if {[llength $pairs]} {
        return [list FAIL "$text: can apply [join $pairs {, }]"]
    }
    if {![llength $launch] || ![llength $capture]} {
        return [list ok "$text: only one side on a DSP clock"]
    }
    return [list ok "$text: inside [lindex $launch 0]"]
}

# INPUTS
set level [setting CROSSINGS_LEVEL cll_carrier]
set carrier_sdc [setting CROSSINGS_CARRIER_SDC $project_dir/flow/cll_carrier.func.sdc]
set top_sdc $project_dir/flow/cll_top.func.sdc
set carrier_netlist [setting CROSSINGS_CARRIER_NETLIST $project_dir/build/cll_carrier/1_synth.v]
set top_netlist [setting CROSSINGS_TOP_NETLIST $project_dir/build/cll_top/1_synth.v]
set carrier_views [setting CROSSINGS_CARRIER_VIEWS $project_dir/build/cll_carrier/views]
set openroad [expr {[info commands ::ord::get_db] ne ""}]

switch $level {
    cll_carrier {
        set sdc $carrier_sdc
        set sdcs [list $carrier_sdc]
        set netlists [list $carrier_netlist]
        set inputs [list $sdc $carrier_netlist]
    }
    cll_top {
        set sdc $top_sdc
        set sdcs [list $top_sdc]
        set netlists [list $top_netlist]
        set inputs [list $sdc $top_netlist $carrier_views/cll_carrier_slow.lib $carrier_views/cll_carrier.lef]
    }
    flat {
        set sdcs [list $top_sdc $carrier_sdc]
        set netlists [list $top_netlist $carrier_netlist]
        set inputs [list $top_sdc $carrier_sdc $top_netlist $carrier_netlist]
    }
    default {
        stop "unknown level $level, expected cll_carrier, cll_top or flat"
    }
}
if {$level eq "flat" && $openroad} {
    stop "the flat level runs in sta, as make flat-timing does, because openroad links the netlist flat"
}
if {$level ne "flat" && !$openroad} {
    stop "the $level level runs in openroad, which links the netlist as the flow does"
}
foreach file $inputs {
    if {![file readable $file]} {
        stop "missing input $file"
    }
}
puts "sdc crossings $level: [join [lmap file $sdcs {shown $file}] { and }] on [join [lmap file $netlists {shown $file}] { and }]"
crossings::intercept

# DESIGN AND CONSTRAINTS
# A level is linked as the flow links a synthesized netlist, the top with each carrier as its
# abstract and slow timing view. The flat design is what scripts/open_flat.tcl opens for make
# flat-timing, here on the synthesized netlists without parasitics, and what it applies is judged:
# the top's SDC and its block of carrier exceptions in each carrier.
if {$level eq "flat"} {
    set ::env(FLAT_MODE) func
    set ::env(FLAT_CORNER) slow
    set ::env(CARRIER_SDC) $carrier_sdc
    set ::env(TOP_NETLIST) $top_netlist
    set ::env(CARRIER_NETLIST) $carrier_netlist
    set ::env(TOP_SPEF) none
    set ::env(CARRIER_SPEF) none
    source $project_dir/scripts/open_flat.tcl
} else {
    read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
    if {$level eq "cll_top"} {
        read_liberty $carrier_views/cll_carrier_slow.lib
    }
    # A level's database (.odb) may stand in for its netlist, which brings in the scan flops.
    set design [lindex $netlists 0]
    if {[file extension $design] eq ".odb"} {
        read_db $design
    } else {
        read_lef $platform_dir/lef/sg13g2_tech.lef
        read_lef $platform_dir/lef/sg13g2_stdcell.lef
        read_lef $sram_dir/lef/$sram_master.lef
        if {$level eq "cll_top"} {
            read_lef $carrier_views/cll_carrier.lef
        }
        read_verilog $design
        if {[catch {link_design $level} message]} {
            stop "link_design $level: $message"
        }
    }
    if {[catch {read_sdc $sdc} message]} {
        stop "[shown $sdc]: $message"
    }
}

foreach clock $dsp_clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        stop "no clock $clock"
    }
}
foreach command $exception_commands {
    if {![string match *crossings::record* [info body ::$command]]} {
        stop "$command was redefined while the SDC was read, so its exceptions were not recorded"
    }
}
crossings::map_registers
set counts {}
foreach clock $dsp_clocks {
    set count 0
    dict for {cell clocks} $crossings::register_clocks {
        if {$clock in $clocks} {
            incr count
        }
    }
    if {!$count} {
        stop "$clock reaches no register"
    }
    lappend counts "$clock $count"
}
puts "registers: [join $counts {, }]"

# VERDICT ON EACH EXCEPTION
puts ""
set failures 0
set records $crossings::records
foreach entry $records {
    lassign [crossings::judge $entry] verdict reason
    if {$verdict eq "FAIL"} {
        incr failures
    }
    set instance [dict get $entry instance]
    set place [dict get $entry where]
    if {$instance ne ""} {
        append place " in $instance"
    }
    puts [format "%-4s %s %s" $verdict $place [regsub -all {\s*\\\n\s*} [dict get $entry source] " "]]
    puts "     $reason"
}

# EXCEPTIONS THE TIMER HOLDS
# write_sdc lists every exception the timer holds, however it was set. Each is judged again, so
# that one set around the recorded commands cannot pass. The timer merges exceptions that share
# their start, so these are fewer than the commands above.
set written [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] sdc_crossings_[pid].sdc]
write_sdc -no_timestamp $written
set handle [open $written]
set lines [split [read $handle] "\n"]
close $handle
file delete $written
set held {}
set command ""
foreach line $lines {
    append command $line "\n"
    if {[string index $line end] eq "\\" || ![info complete $command]} continue
    if {[regexp {^(set_multicycle_path|set_false_path|set_max_delay|set_min_delay|set_clock_groups)[\s\\]} $command]} {
        lappend held $command
    }
    set command ""
}
set crossings::records {}
set crossings::replaying 1
foreach command $held {
    if {[catch {uplevel #0 $command} message]} {
        stop "exception written by write_sdc not read back: $message"
    }
}
set crossings::replaying 0
set held_failures 0
foreach entry $crossings::records {
    lassign [crossings::judge $entry] verdict reason
    if {$verdict eq "FAIL"} {
        incr held_failures
        set source [dict get $entry source]
        set flags [regexp -all -inline {\s-(?:setup|hold|rise|fall|start|end|ignore_clock_latency)\M} $source]
        puts "FAIL held by the timer: [regexp -inline {^[a-z_]+} $source][join $flags {}]"
        puts "     $reason"
    }
}
puts ""
if {[llength $held] && ![llength $records]} {
    incr failures
    puts "FAIL the timer holds [llength $held] exceptions, but none was recorded while the SDC was read"
}

puts "run time [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
if {$failures || $held_failures} {
    puts "FAIL sdc crossings $level: $failures of [llength $records] exceptions read and $held_failures of [llength $held] held by the timer can apply between two of $dsp_clocks or could not be judged"
    exit 1
}
puts "PASS sdc crossings $level: [llength $records] exceptions read and [llength $held] held by the timer, none between two of $dsp_clocks"
