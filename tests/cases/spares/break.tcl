# ============================================================================
# break.tcl
# Faulty copies of a level for the spare check
# ============================================================================

# Run by openroad on SPARE_DATABASE, writing the copy with the fault
# SPARE_CASE to SPARE_COPY

read_db $::env(SPARE_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set case  $::env(SPARE_CASE)

proc inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "break.tcl: no instance $name"
    }
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Revision tie of a bit, in whatever spelling the database holds
proc revision_tie {bit side} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^u_registers\\.revision_bits\\\\?\\\[$bit\\\\?\\\]\\.u_bit\\.u_$side\$" [$inst getName]]} {
            return $inst
        }
    }
    error "break.tcl: no revision tie u_$side of bit $bit"
}

# The pin that a revision bit's used tie drives
proc revision_gate_pin {bit} {
    foreach side {high low} {
        set net [output_net [revision_tie $bit $side]]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return $iterm
            }
        }
    }
    error "break.tcl: bit $bit drives no gate"
}

# A signal net of the design driven by an ordinary cell
proc design_net {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_nand2_1"} {
            continue
        }
        set net [output_net $inst]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "break.tcl: no design net found"
}

# Spares, revision ties, their gates and tie nets are dont_touch, which
# stops every edit. The hold is lifted on the objects of one edit and put
# back after it.
proc edit {objects body} {
    set held {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    uplevel 1 $body
    foreach object $held {
        $object setDoNotTouch 1
    }
}

proc nets_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

switch $case {
    missing_cell {
        set spare [inst spare_g01_nand1]
        edit [concat $spare [nets_of $spare]] {
            odb::dbInst_destroy $spare
        }
    }
    input_net {
        set spare [inst spare_g00_nand0]
        edit [concat $spare [nets_of $spare]] {
            set iterm [$spare findITerm A]
            $iterm disconnect
            $iterm connect [design_net]
        }
    }
    output_net {
        set spare [inst spare_g00_inv0]
        edit $spare {
            [$spare findITerm Y] connect [design_net]
        }
    }
    tie_loads {
        # Every gate input of group 00 onto its first tie-high
        set target [output_net [inst spare_g00_tiehi0]]
        foreach name {nand0 nand1 nor0 nor1 inv0 inv1 mux0 xor0 aoi0 oai0 buf0 dly0 dly1} {
            set spare [inst spare_g00_$name]
            edit [concat $spare [nets_of $spare] $target] {
                foreach iterm [$spare getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne $target} {
                        $iterm disconnect
                        $iterm connect $target
                    }
                }
            }
        }
    }
    wrong_master {
        set spare [inst spare_g00_inv0]
        edit $spare {
            $spare swapMaster [[ord::get_db] findMaster sg13g2_inv_2]
        }
    }
    region {
        set boundary [lindex [[$block findRegion switched] getBoundaries] 0]
        set spare [inst spare_g00_nand0]
        edit $spare {
            $spare setPlacementStatus PLACED
            $spare setLocation [expr {([$boundary xMin] + [$boundary xMax]) / 2}] [expr {([$boundary yMin] + [$boundary yMax]) / 2}]
        }
    }
    unused_revision {
        # Bit 1's unused tie-high takes another input of bit 0's gate
        set used [revision_gate_pin 0]
        set gate [$used getInst]
        set tie_net [output_net [revision_tie 1 high]]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && $iterm ne $used} {
                break
            }
        }
        edit [list $gate [$iterm getNet] $tie_net] {
            $iterm disconnect
            $iterm connect $tie_net
        }
    }
    used_revision {
        # Bit 3's tie-low drives a second pin, an input of bit 2's gate
        set used [revision_gate_pin 2]
        set gate [$used getInst]
        set tie_net [output_net [revision_tie 3 low]]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && $iterm ne $used} {
                break
            }
        }
        edit [list $gate [$iterm getNet] $tie_net] {
            $iterm disconnect
            $iterm connect $tie_net
        }
    }
    revision_elsewhere {
        # Bit 5's tie-low and an input of a gate outside the read path swap nets
        set used [revision_gate_pin 5]
        set tie_net [$used getNet]
        set other_net [design_net]
        foreach iterm [$other_net getITerms] {
            if {[$iterm isInputSignal]} {
                break
            }
        }
        edit [list [$used getInst] $tie_net] {
            $used disconnect
            $iterm disconnect
            $used connect $other_net
            $iterm connect $tie_net
        }
    }
    revision_value {
        # Bit 2 flipped to one, as a metal-only change would do it
        set pin [revision_gate_pin 2]
        set tie_net [output_net [revision_tie 2 high]]
        edit [list [$pin getInst] [$pin getNet] $tie_net] {
            $pin disconnect
            $pin connect $tie_net
        }
    }
    revision_moved {
        set tie [revision_tie 4 low]
        edit $tie {
            lassign [$tie getLocation] x y
            $tie setPlacementStatus PLACED
            $tie setLocation [expr {$x + round(20.0 * $dbu)}] $y
            $tie setPlacementStatus FIRM
        }
    }
    default {
        error "break.tcl: no case $case"
    }
}

puts "break: $case in [$block getName]"
write_db $::env(SPARE_COPY)
