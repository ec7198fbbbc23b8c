# ============================================================================
# gate_clocks.tcl
# Clock gates hung anew on the register tree
# ============================================================================

# The tree builder balances the clock gates as sinks of a tree of their own
# and the registers on another, and left the gated registers 0.4 to 0.7 ns
# after the ungated ones round them in the first routed top. Each gate fed
# from the clock port is therefore taken off after the tree, with a lead of
# its own tree's median latency, and hung with the macros on the register
# tree by target arrival. The gates' old tree is removed. A gate whose
# registers lie on port paths aims them at the mean arrival of the tree
# (macro_clocks.tcl).

proc detach_gate_clocks {} {
    set block [ord::get_db_block]
    set detached {}
    set ports [data_ports]
    set port_gates 0
    foreach inst [$block getInsts] {
        if {![is_clock_gate $inst]} {
            continue
        }
        set clock [$inst findITerm CLK]
        set root [clock_root $clock]
        if {$root eq "NULL"} {
            continue
        }
        set arrivals [lsort -real [lmap sink [gated_sinks $inst] {get_property [iterm_pin $sink] arrival_max_rise}]]
        if {[llength $arrivals] == 0} {
            continue
        }
        set lead [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] - [get_property [iterm_pin $clock] arrival_max_rise]}]
        # Registers on port paths are found while the gate still clocks them
        set on_port [port_sinks [gated_sinks $inst] $ports]
        if {[llength $on_port] > 0} {
            incr port_gates
            puts "gate clocks: [$inst getName] has [llength $on_port] registers on port paths"
        }
        lappend detached [list $clock [$root getName] $lead $on_port]
    }
    puts "gate clocks: $port_gates gates aimed at the mean arrival for their port registers"
    foreach entry $detached {
        [lindex $entry 0] disconnect
    }
    puts "gate clocks: [llength $detached] gates taken off the clock nets"

    # Buffers left driving nothing, from the leaves up
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm X]
            set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                continue
            }
            if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
                set found 1
            }
        }
    }
    puts "gate clocks: $removed buffers of the gates' tree removed"
    return $detached
}

set detached [concat [detach_gate_clocks] $detached]
estimate_parasitics -placement
