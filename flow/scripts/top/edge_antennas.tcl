set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set edge_diodes 0

proc place_diode {block master net x y} {
    global edge_diodes
    set diode [odb::dbInst_create $block $master edge_diode_$edge_diodes]
    incr edge_diodes
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

# DIODES AT CARRIER PINS
# Inputs get theirs beside the carrier pin; outputs beside every top gate that they drive.
foreach carrier [$block getInsts] {
    if {[[$carrier getMaster] getName] ne "cll_carrier"} continue
    foreach pin [$carrier getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        # Clock pins are driven by the tree's buffers beside them.
        if {[string match clk_* [[$pin getMTerm] getName]]} continue
        if {[$pin isInputSignal]} {
            set box [$pin getBBox]
            set y [expr {[$box yMax] + 2 * $dbu}]
            if {[$box yMax] < [[$carrier getBBox] yMax]} {
                set y [expr {[$box yMin] - 6 * $dbu}]
            }
            place_diode $block $diode_master $net [$box xMin] $y
        } elseif {[$pin isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $pin || ![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[[$inst getMaster] isBlock]} continue
                lassign [$inst getLocation] x y
                place_diode $block $diode_master $net $x $y
            }
        }
    }
}
puts "carrier edge diodes: $edge_diodes"

global_connect
detailed_placement
check_placement -verbose
