# SCAN CHAINS
# Scan flops are grouped by clock (modem, control, clk_half, clk_qtr, clk_dsp), each group ordered by
# placement, row band by row band and back and forth along each band, and cut into as many parts as
# there are scan_in ports. Chain k takes part k of every group in that order, so it changes clock
# only where two groups meet and crosses between asynchronous clocks only there. The link into the
# chain and the link out to scan_out are timed against clk_dsp in the functional mode, so each chain
# starts and ends on a clk_dsp flop, the one nearest its pin, and never ends on a synchronizer's first
# stage. Where the RTL tied scan_out low, the chain starts at scan_in and the tie cell is removed;
# where a block's chain already reaches scan_out, the level's own flops follow that block.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^clk_(dsp|half|qtr)$} [$bterm getName] -> name]} {
                return $name
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} break
        set name [$driver getName]
        if {[regexp {(bb|cfg)_clock_mux} $name -> domain] || [regexp {u_gate_(dsp|half|qtr)} $name -> domain]} {
            return $domain
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "scan flop [$inst getName] has a clock that is traced to no known source"
}

proc pin_location {net} {
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set box [$pin getBBox]
            return [list [$box xCenter] [$box yCenter]]
        }
    }
    error "net [$net getName] has no driver to start a chain from"
}

# The nearest flop of the list to a point, optionally skipping names that match a pattern.
proc nearest_flop {flops point {avoid ""}} {
    lassign $point px py
    set index -1
    set nearest 0
    for {set member 0} {$member < [llength $flops]} {incr member} {
        set inst [lindex $flops $member]
        if {$avoid ne "" && [regexp $avoid [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$index < 0 || $distance < $nearest} {
            set index $member
            set nearest $distance
        }
    }
    return $index
}

proc stitch_scan_chains {avoid_last} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round(30.0 * $dbu)}]
    set order {bb cfg half qtr dsp}

    # flops by clock, in snake order
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list [lsearch $order [clock_domain $inst]] $row $key $inst]
    }
    set flops [lsort -integer -index 2 $flops]
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set groups [dict create]
    foreach name $order {
        dict set groups $name {}
    }
    foreach entry $flops {
        dict lappend groups [lindex $order [lindex $entry 0]] [lindex $entry 3]
    }

    set chains 0
    while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
        incr chains
    }

    # A link out of or into the modem and control registers gets a lockup latch after the clock tree,
    # whose D is a functional load: the flop that launches such a link (a chain's head where those
    # groups follow it, the last flop of each of their parts) is never a synchronizer's first stage.
    set latched [expr {[llength [dict get $groups bb]] + [llength [dict get $groups cfg]] > 0}]
    set head_avoid [expr {$latched ? $avoid_last : ""}]

    # chain ends
    # Each chain's first and last flop are taken from the clk_dsp group before it is cut.
    set heads {}
    set tails {}
    set tied_ports {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        set tie_cells {}
        foreach pin [$tied getITerms] {
            if {[string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
                lappend tie_cells [$pin getInst]
            }
        }
        set start [expr {[llength $tie_cells] ? [[$block findBTerm "scan_in\[$chain\]"] getNet] : $tied}]
        lappend tied_ports [list $start $tied $tie_cells]

        set dsp [dict get $groups dsp]
        set index [nearest_flop $dsp [pin_location $start] $head_avoid]
        lappend heads [lindex $dsp $index]
        set dsp [lreplace $dsp $index $index]
        set pin_box [[lindex [$port getBPins] 0] getBBox]
        set index [nearest_flop $dsp [list [$pin_box xCenter] [$pin_box yCenter]] $avoid_last]
        lappend tails [lindex $dsp $index]
        dict set groups dsp [lreplace $dsp $index $index]
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [list [lindex $heads $chain]]
        foreach name $order {
            set group [dict get $groups $name]
            set length [expr {int(ceil(double([llength $group]) / $chains))}]
            set part [lrange $group [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
            if {$name in {bb cfg} && [llength $part]} {
                # The part's last flop that is not a first stage takes the end of the part.
                for {set last [expr {[llength $part] - 1}]} {$last >= 0} {incr last -1} {
                    if {![regexp $avoid_last [[lindex $part $last] getName]]} break
                }
                if {$last < 0} {
                    error "scan: every flop of the $name part of chain $chain is a synchronizer's first stage"
                }
                set keep [lindex $part $last]
                set part [linsert [lreplace $part $last $last] end $keep]
            }
            lappend members {*}$part
        }
        lappend members [lindex $tails $chain]

        lassign [lindex $tied_ports $chain] previous tied tie_cells
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set output [$inst findITerm Q]
            if {[$output getNet] eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $output connect $net
            }
            set previous [$output getNet]
        }

        # The net that reached scan_out from a block keeps joining that block to this chain, so it
        # loses the port's name, which a written netlist would otherwise give two drivers.
        set port [$block findBTerm "scan_out\[$chain\]"]
        $port connect $previous
        if {![llength $tie_cells]} {
            $tied rename "scan_link_$chain"
        }
        if {[llength $tie_cells]} {
            foreach tie $tie_cells {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $tied
        }
        puts "scan chain $chain: [llength $members] flops"
    }
}
