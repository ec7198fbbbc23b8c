# ============================================================================
# clamp_nets.tcl
# Clamp outputs of the switched lanes, as testbench references
# ============================================================================

# A clamp output is a net driven by a cell of a clamp instance and read by
# anything outside the clamps. Every output pin of lanes 2 and 3 must reach
# clamp cells alone, so these nets are the only way into the always-on logic.

read_db $::env(SIM_DATABASE)
set block [ord::get_db_block]

set clamp_prefixes {u_clamp2/ u_clamp3/ u_ready_clamp2/ u_ready_clamp3/}

proc in_clamp {name} {
    foreach prefix $::clamp_prefixes {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# Repair can buffer a net between two clamp cells, and such a buffer takes
# the flow's own name, not the clamp's (wire33785 between an inverter and
# a NOR of u_clamp3 in route20). A net whose loads are clamp cells, or
# buffers whose outputs in turn reach clamp cells alone, stays inside.
proc stays_in_clamp {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        # Antenna diodes from routing load the net and drive nothing
        if {[$master getName] eq "sg13g2_antennanp" || ![$sink isInputSignal]} {
            continue
        }
        if {[in_clamp [[$sink getInst] getName]]} {
            continue
        }
        if {![string match sg13g2_buf_* [$master getName]]} {
            return 0
        }
        set output [[$sink getInst] findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || ![stays_in_clamp [$output getNet]]} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Lane outputs reach clamp cells alone
# ----------------------------------------------------------------------------

foreach lane {u_lane2 u_lane3} {
    set inst [$block findInst $lane]
    if {$inst eq "NULL"} {
        error "clamp_nets: no instance $lane"
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
            error "clamp_nets: $lane/[[$iterm getMTerm] getName] drives a port"
        }
        foreach sink [$net getITerms] {
            # Antenna diodes from routing load the net and drive nothing
            if {[[[$sink getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                continue
            }
            if {[$sink isInputSignal] && ![in_clamp [[$sink getInst] getName]]} {
                error "clamp_nets: $lane/[[$iterm getMTerm] getName] reaches [[$sink getInst] getName]"
            }
        }
    }
    puts "$lane: $outputs outputs, every one into the clamps"
}

# ----------------------------------------------------------------------------
# Nets leaving the clamps
# ----------------------------------------------------------------------------

set names {}
foreach inst [$block getInsts] {
    if {![in_clamp [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {![stays_in_clamp $net]} {
            lappend names [string map {\\ ""} [$net getName]]
        }
    }
}
if {[llength $names] == 0} {
    error "clamp_nets: no clamp outputs"
}
puts "clamp outputs: [llength $names]"

set file [open $::env(SIM_CLAMP_NETS) w]
puts $file "localparam CLAMP_COUNT = [llength $names];"
puts $file "wire \[CLAMP_COUNT-1:0\] clamp_outputs;"
set bit 0
foreach name $names {
    puts $file "assign clamp_outputs\[$bit\] = dut.\\$name ;"
    incr bit
}
close $file
