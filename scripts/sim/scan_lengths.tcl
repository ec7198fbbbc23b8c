# ============================================================================
# scan_lengths.tcl
# Scan chain lengths traced through a database
# ============================================================================

# Every chain is followed from its scan_in port to its scan_out port, one
# scan flop at a time through the SCD pins. A chain that does not reach its
# port, forks or leaves flops other than spares out stops the script.

read_db $::env(SIM_DATABASE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc is_scan_flop_master {name} {
    string match sg13g2_sdf* $name
}

proc is_scan_flop {inst} {
    is_scan_flop_master [[$inst getMaster] getName]
}

proc is_block {inst} {
    [$inst getMaster] isBlock
}

# Sinks of a net, seen through buffers, and through any other gate while
# depth allows (the clamps of the switched lanes)
proc scan_sinks {net depth} {
    set sinks {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend sinks [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst]} {
            if {$pin eq "SCD"} {
                lappend sinks [list flop $inst]
            }
            continue
        }
        if {[is_block $inst]} {
            if {[string match scan_in* $pin]} {
                lappend sinks [list block $iterm]
            }
            continue
        }
        set master [[$inst getMaster] getName]
        set passes [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
        if {!$passes && $depth == 0} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set next_depth [expr {$passes ? $depth : $depth - 1}]
                lappend sinks {*}[scan_sinks [$output getNet] $next_depth]
            }
        }
    }
    return $sinks
}

proc only_sink {sinks what} {
    if {[llength $sinks] != 1} {
        error "scan_lengths: $what reaches [llength $sinks] scan sinks ($sinks)"
    }
    return [lindex $sinks 0]
}

# ----------------------------------------------------------------------------
# Lane chain lengths of the hardened block, for the top's chains 0 to 15
# ----------------------------------------------------------------------------

set lane_lengths {}
if {[info exists ::env(SIM_LANE_LENGTHS)]} {
    set file [open $::env(SIM_LANE_LENGTHS)]
    foreach line [split [string trim [read $file]] "\n"] {
        lappend lane_lengths [expr {"0x$line"}]
    }
    close $file
}

# ----------------------------------------------------------------------------
# Walk every chain
# ----------------------------------------------------------------------------

set chain_count $::env(SIM_CHAINS)
set flops_seen {}
set lengths {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_lengths: no scan_in\[$chain\]"
    }
    set length 0
    set net [$port getNet]
    set depth 0
    while {1} {
        lassign [only_sink [scan_sinks $net $depth] "chain $chain after $length flops"] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                error "scan_lengths: chain $chain ends on $object"
            }
            break
        }
        if {$kind eq "flop"} {
            if {[dict exists $flops_seen [$object getName]]} {
                error "scan_lengths: chain $chain meets [$object getName] a second time"
            }
            dict set flops_seen [$object getName] $chain
            incr length
            set net [[$object findITerm Q] getNet]
            set depth 0
            continue
        }

        # A hardened lane: its own length, then out through the clamps
        set pin [[$object getMTerm] getName]
        if {![regexp {^scan_in\[(\d+)\]$} $pin -> lane_chain]} {
            error "scan_lengths: chain $chain enters [[$object getInst] getName]/$pin"
        }
        if {[llength $lane_lengths] == 0} {
            error "scan_lengths: chain $chain enters a lane, and no lane lengths were given"
        }
        incr length [lindex $lane_lengths $lane_chain]
        set net [[[$object getInst] findITerm "scan_out\[$lane_chain\]"] getNet]
        set depth 4
    }
    lappend lengths $length
    puts "chain $chain: $length flops"
}

# Every scan flop of the level but a spare sits on exactly one chain. The
# spares are counted against the plan that the spare stage keeps in the
# database.
set flop_count 0
set spare_count 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        if {[dict exists $flops_seen [$inst getName]]} {
            error "scan_lengths: spare [$inst getName] on chain [dict get $flops_seen [$inst getName]]"
        }
        incr spare_count
    } else {
        incr flop_count
    }
}
if {$flop_count != [dict size $flops_seen]} {
    error "scan_lengths: [dict size $flops_seen] of $flop_count scan flops on the chains"
}

set plan [odb::dbStringProperty_find $block spare_plan]
if {$plan eq "NULL"} {
    error "scan_lengths: no spare plan in the database"
}
set planned 0
foreach {name master} [$plan getValue] {
    if {[is_scan_flop_master $master]} {
        incr planned
    }
}
if {$spare_count != $planned} {
    error "scan_lengths: $spare_count spare flops, $planned planned"
}
puts "scan flops: $flop_count, all on chains, and $spare_count spare flops off the chains as planned"

set file [open $::env(SIM_LENGTHS) w]
foreach length $lengths {
    puts $file [format %x $length]
}
close $file
