# ============================================================================
# fault.tcl
# One known fault in a copy of a netlist
# ============================================================================

# SIM_FAULT names the fault, and each simulation must fail on its netlist:
#   chain  one scan flop of a top-level chain is skipped
#   clamp  the clamp of lane 2's descriptor valid is held open
#   bypass the readers of lane 2's clamped descriptor valid take it unclamped
#   reset  the flop behind dma_command_valid loses its reset
# SIM_FAULT_DATABASE, when set, also keeps the faulty database for the
# structural scripts.

read_db $::env(SIM_DATABASE)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "fault: net [$net getName] has no driver"
}

# The SCD pin that a net reaches, through buffers and the delay gates that
# hold repair puts on the chains of a routed database
proc scan_input_on {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $iterm
        }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set found [scan_input_on [[$inst findITerm X] getNet]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return "NULL"
}

proc tie_net {master_name pin_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set tie [odb::dbInst_create $block $master "sim_fault_tie"]
    set net [odb::dbNet_create $block "sim_fault_tie_net"]
    [$tie findITerm $pin_name] connect $net
    return $net
}

switch $::env(SIM_FAULT) {
    chain {
        # The 100th scan flop of chain 20 takes the scan input of the flop
        # before it, so the chain is one flop short.
        set net [$block findNet "scan_chain20_in"]
        set inputs {}
        for {set count 0} {$count < 100} {incr count} {
            set scan_input [scan_input_on $net]
            if {$scan_input eq "NULL"} {
                error "fault: [$net getName] reaches no scan input"
            }
            lappend inputs [$scan_input getNet]
            set flop [$scan_input getInst]
            set net [[$flop findITerm Q] getNet]
        }
        $scan_input disconnect
        $scan_input connect [lindex $inputs end-1]
        puts "fault chain: [$flop getName] skipped its predecessor"
    }
    clamp {
        set gate [[driver_of [$block findNet {lane_desc_valid\[2\]}]] getInst]
        set raw [$block findNet {raw_desc_valid\[2\]}]
        set master [[$gate getMaster] getName]
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            set source [driver_of $net]
            set from_lane [expr {$net eq $raw}]
            foreach input [[$source getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] eq $raw} {
                    set from_lane 1
                }
            }
            if {!$from_lane} {
                set clamp_input $iterm
            }
        }
        if {[string match sg13g2_nor* $master] || [string match sg13g2_or* $master]} {
            set open_net [tie_net sg13g2_tielo L_LO]
        } elseif {[string match sg13g2_nand* $master] || [string match sg13g2_and* $master]} {
            set open_net [tie_net sg13g2_tiehi L_HI]
        } else {
            error "fault: clamp gate $master not handled"
        }
        $clamp_input disconnect
        $clamp_input connect $open_net
        puts "fault clamp: [$gate getName] ($master) held open"
    }
    bypass {
        set clamped [$block findNet {lane_desc_valid\[2\]}]
        set raw [$block findNet {raw_desc_valid\[2\]}]
        foreach iterm [$clamped getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $raw
            }
        }
        puts "fault bypass: readers of lane_desc_valid\[2\] moved to raw_desc_valid\[2\]"
    }
    reset {
        set net [[$block findBTerm dma_command_valid] getNet]
        set source [driver_of $net]
        while {![string match sg13g2_sdf* [[[$source getInst] getMaster] getName]]} {
            set buffer [$source getInst]
            set source [driver_of [[$buffer findITerm A] getNet]]
        }
        set flop [$source getInst]
        set reset_pin [$flop findITerm RESET_B]
        $reset_pin disconnect
        $reset_pin connect [tie_net sg13g2_tiehi L_HI]
        puts "fault reset: [$flop getName] has no reset"
    }
    default {
        error "fault: unknown fault $::env(SIM_FAULT)"
    }
}

write_verilog $::env(SIM_NETLIST)
if {[info exists ::env(SIM_FAULT_DATABASE)]} {
    write_db $::env(SIM_FAULT_DATABASE)
}
