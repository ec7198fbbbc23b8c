# ============================================================================
# wires.tcl
# Wiring of nets whose pins changed
# ============================================================================

# A routed net whose sorted pins differ from PINS (net_pins of
# incremental.tcl) loses its wiring, so that the router connects it again
proc destroy_changed_wires {block pins} {
    set count 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $pins $name] || [$net getWire] eq "NULL"} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        if {[lsort $terms] ne [dict get $pins $name]} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}
