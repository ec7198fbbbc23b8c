# ============================================================================
# macro_diodes.tcl
# Antenna diodes at the macros' edges
# ============================================================================

# The SRAM views and the lane's abstract carry no antenna values, so
# check_antennas sees neither the gates behind a macro's inputs nor the
# metal inside it, and a net across a macro's edge can break the rule in
# the GDS while the router's check passes. Every macro input that no tie
# drives gets a diode beside its pin, and every gate that a lane drives a
# diode beside the gate, since the lane's driver joins the net only on the
# lane's pin layer. A diode already on the net within reach serves, so the
# proc can be run again after each repair for the gates that it added.

proc macro_diode_near {net x y reach} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
            continue
        }
        set box [$inst getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2 - $x}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y}]
        if {abs($dx) + abs($dy) <= $reach} {
            return 1
        }
    }
    return 0
}

proc macro_diode_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc macro_diodes {block} {
    set db_units   [$block getDbUnitsPerMicron]
    set master     [[ord::get_db] findMaster sg13g2_antennanp]
    set half_width [expr {[$master getWidth] / 2}]

    # A pin's diode is legalized outside the 40 um halo, a gate's beside it
    set pin_reach  [expr {100 * $db_units}]
    set gate_reach [expr {20 * $db_units}]

    # Points to protect: a net, a place and a reach for each
    set points {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set lane [expr {[[$inst getMaster] getName] eq "pdu_lane"}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {[$iterm isInputSignal] && ![macro_diode_tied $net]} {
                set box [$iterm getBBox]
                lappend points [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {([$box yMin] + [$box yMax]) / 2}] $pin_reach]
            } elseif {$lane && [$iterm isOutputSignal]} {
                foreach sink [$net getITerms] {
                    set gate [$sink getInst]
                    set gate_master [$gate getMaster]
                    if {![$sink isInputSignal] || [$gate_master isBlock] || [$gate_master getName] eq "sg13g2_antennanp"} {
                        continue
                    }
                    set box [$gate getBBox]
                    lappend points [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}] $gate_reach]
                }
            }
        }
    }

    # Diodes, named in order, placed for the legalizer to move
    set count 0
    set serial 0
    foreach point $points {
        lassign $point net x y reach
        if {[macro_diode_near $net $x $y $reach]} {
            continue
        }
        while {[$block findInst macro_diode_$serial] ne "NULL"} {
            incr serial
        }
        set diode [odb::dbInst_create $block $master macro_diode_$serial]
        $diode setLocation [expr {$x - $half_width}] $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr count
    }
    puts "macro diodes: $count added for [llength $points] pins and gates"
    return $count
}
