# Clock arrivals in a flat session opened by open_flat.tcl, shared by the clock-skew check and the
# top's boundary repair (flow/scripts/top/boundary_flat.tcl).

# Latency in ns of each clock that reaches the pin with a rising edge from the source's rising
# edge, on the early (min) or the late (max) side. A register on a falling edge gets none, and
# is then listed as a sink with no clock.
proc pin_arrivals {pin side} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
        if {![dict exists $found $clock] || ($side eq "max" ? $time > [dict get $found $clock] : $time < [dict get $found $clock])} {
            dict set found $clock $time
        }
    }
    $paths finish
    return $found
}

# Late arrival in ns of CLOCK at a carrier's clock pin. A hierarchical pin has no arrival of its
# own, so the pin is taken at the earliest leaf load of its net inside the carrier (the root buffer
# of the carrier's tree, once built). Empty when no load inside the carrier is clocked.
proc carrier_pin_arrival {carrier clock} {
    set first ""
    foreach load [get_pins -of_objects [get_nets $carrier/$clock]] {
        if {![string match "$carrier/*" [get_full_name $load]]} continue
        if {[get_property $load direction] ne "input"} continue
        set arrivals [pin_arrivals $load max]
        if {![dict exists $arrivals $clock]} continue
        set time [dict get $arrivals $clock]
        if {$first eq "" || $time < $first} {
            set first $time
        }
    }
    return $first
}
