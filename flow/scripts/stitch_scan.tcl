# SCAN CHAINS
# Flops on the modem and control clocks (behind their scan muxes) and flops on the DSP clocks are
# each ordered by placement, row band by row band and back and forth along each band, and each list
# is cut into as many parts as there are scan_in ports. Chain k takes part k of the first list, then
# part k of the second, so it crosses between asynchronous domains only where the lists meet and
# always ends on a DSP clock. Each chain is put in front of its scan_out port: where the RTL tied
# scan_out low, the chain starts at scan_in and the tie cell is removed; where a block's chain
# already reaches scan_out, the level's own flops follow that block.
proc stitch_scan_chains {avoid_last} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round(30.0 * $dbu)}]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set domain 2
        foreach pin [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$pin isOutputSignal] && [regexp {(bb|cfg)_clock_mux} [[$pin getInst] getName] -> name]} {
                set domain [expr {$name eq "bb" ? 0 : 1}]
            }
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $domain $row $key $inst]
    }
    set flops [lsort -integer -index 2 $flops]
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set asynchronous {}
    set synchronous {}
    foreach entry $flops {
        if {[lindex $entry 0] < 2} {
            lappend asynchronous [lindex $entry 3]
        } else {
            lappend synchronous [lindex $entry 3]
        }
    }

    set chains 0
    while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
        incr chains
    }
    set async_length [expr {int(ceil(double([llength $asynchronous]) / $chains))}]
    set sync_length [expr {int(ceil(double([llength $synchronous]) / $chains))}]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [concat \
            [lrange $asynchronous [expr {$chain * $async_length}] [expr {($chain + 1) * $async_length - 1}]] \
            [lrange $synchronous [expr {$chain * $sync_length}] [expr {($chain + 1) * $sync_length - 1}]]]

        # The chain ends on its flop nearest the scan_out pin, because that link is timed as a
        # functional output. It never ends on a synchronizer's first stage.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set pin_box [[lindex [$port getBPins] 0] getBBox]
        set index -1
        set nearest 0
        for {set member 0} {$member < [llength $members]} {incr member} {
            set inst [lindex $members $member]
            if {[regexp $avoid_last [$inst getName]]} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
            if {$index < 0 || $distance < $nearest} {
                set index $member
                set nearest $distance
            }
        }
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

        set tied [$port getNet]
        set tie_cells {}
        foreach pin [$tied getITerms] {
            if {[string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
                lappend tie_cells [$pin getInst]
            }
        }
        if {[llength $tie_cells]} {
            set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        } else {
            set previous $tied
        }
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set output [$inst findITerm Q]
            if {[$output getNet] eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $output connect $net
            }
            set previous [$output getNet]
        }

        $port connect $previous
        if {[llength $tie_cells]} {
            foreach tie $tie_cells {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $tied
        }
        puts "scan chain $chain: [llength $members] flops"
    }
}
