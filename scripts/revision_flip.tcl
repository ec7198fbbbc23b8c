# ============================================================================
# revision_flip.tcl
# One revision bit flipped by a metal-only change
# ============================================================================

# Run by openroad through the flow on FLIP_INPUT, the top's routed database.
# The read-data gate of bit FLIP_BIT moves from its used tie to the other
# tie of the pair, and nothing else in the netlist changes. Writes FLIP_OUTPUT,
# FLIP_NETLIST, FLIP_BASE_NETLIST (the netlist before the change, written
# the same way) and FLIP_REPORT. FLIP_UNROUTED=1 allows a database without
# wiring, where only the connection is moved.

set start [clock milliseconds]
read_db $::env(FLIP_INPUT)
source $::env(FLOW_DIR)/tracks.tcl
source $::env(FLOW_DIR)/cut_spacing.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set bit    $::env(FLIP_BIT)
set report $::env(FLIP_REPORT)
set routed_before 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed_before
    }
}
set routed [expr {$routed_before > 0}]
if {!$routed && !([info exists ::env(FLIP_UNROUTED)] && $::env(FLIP_UNROUTED))} {
    error "revision_flip.tcl: [$block getName] has no routed net"
}
write_verilog $::env(FLIP_BASE_NETLIST)

# ----------------------------------------------------------------------------
# Places and wiring before the change
# ----------------------------------------------------------------------------

proc cell_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Each net's wiring as its size and a checksum of its encoded shapes
proc wire_state {block} {
    set state {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set state [$net getName] -
            continue
        }
        set size [$wire length]
        set sum 0
        for {set i 0} {$i < $size} {incr i} {
            set sum [expr {($sum * 31 + [$wire getData $i] + [$wire getOpcode $i]) % 2147483647}]
        }
        dict set state [$net getName] "$size $sum"
    }
    return $state
}

proc unrouted_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}

set cells_before    [cell_state $block]
set wires_before    [wire_state $block]
set unrouted_before [unrouted_nets $block]

# ----------------------------------------------------------------------------
# Revision pair of the bit
# ----------------------------------------------------------------------------

proc tie_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

set pair {}
foreach inst [$block getInsts] {
    if {[regexp "^u_registers\\.revision_bits\\\\?\\\[$bit\\\\?\\\]\\.u_bit\\.u_(high|low)\$" [$inst getName] -> side]} {
        dict set pair $side $inst
    }
}
if {[dict size $pair] != 2} {
    error "revision_flip.tcl: bit $bit has [dict size $pair] revision ties, not 2"
}
set high [dict get $pair high]
set low  [dict get $pair low]
if {[llength [net_loads [tie_net $high]]] + [llength [net_loads [tie_net $low]]] != 1} {
    error "revision_flip.tcl: bit $bit's ties drive [llength [net_loads [tie_net $high]]] and [llength [net_loads [tie_net $low]]] pins, not one between them"
}
if {[llength [net_loads [tie_net $high]]] == 1} {
    lassign [list $high $low 1] used spare value
} else {
    lassign [list $low $high 0] used spare value
}
set old_net [tie_net $used]
set new_net [tie_net $spare]
set pin [lindex [net_loads $old_net] 0]
set gate [$pin getInst]

# An unloaded tie may have lost its net
if {$new_net eq "NULL"} {
    set new_net [odb::dbNet_create $block "[$spare getName]_net"]
    [lindex [$spare getITerms] 0] connect $new_net
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

# The gate and both ties are dont_touch, which refuses any new connection.
# The hold is lifted for the one move and put back.
set edit_start [clock milliseconds]
if {$routed} {
    global_route -start_incremental
}

set held {}
foreach object [list $gate $used $spare $old_net $new_net] {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
    }
}
$pin disconnect
$pin connect $new_net
foreach object $held {
    $object setDoNotTouch 1
}
puts "revision bit $bit: [$gate getName]/[[$pin getMTerm] getName] from [$used getName] to [$spare getName], $value to [expr {1 - $value}]"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set drc_count 0
set antenna_count 0
set route_seconds 0.0
if {$routed} {
    foreach net [list $old_net $new_net] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file [file rootname $report]_congestion.rpt
    detailed_route \
        -output_drc [file rootname $report]_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
    set route_seconds [expr {([clock milliseconds] - $edit_start) / 1000.0}]
    set stream [open [file rootname $report]_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    set antenna_count [check_antennas -report_file [file rootname $report]_antenna.rpt]
}

# ----------------------------------------------------------------------------
# What changed
# ----------------------------------------------------------------------------

set cells_after [cell_state $block]
set added   {}
set removed {}
set moved   {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[dict get $cells_before $name] ne $state} {
        lappend moved $name
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend removed $name
    }
}

set wires_after [wire_state $block]
set rerouted {}
dict for {name state} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $state} {
        lappend rerouted $name
    }
}
set unrouted [expr {$routed ? [unrouted_nets $block] - $unrouted_before : 0}]
set close_pairs {}
if {$routed} {
    foreach pair [close_cuts $block] {
        if {[lsearch -exact $rerouted [lindex $pair 1]] >= 0 || [lsearch -exact $rerouted [lindex $pair 2]] >= 0} {
            lappend close_pairs $pair
        }
    }
}

# Only the moved pin's net may gain a pin, and the old one lose it
set pins_changed {}
foreach net [list $old_net $new_net] {
    lappend pins_changed "[$net getName] [llength [net_loads $net]]"
}

write_db $::env(FLIP_OUTPUT)
write_verilog $::env(FLIP_NETLIST)
set wall [expr {([clock milliseconds] - $start) / 1000.0}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines [list \
    [format "revision flip: bit %d of %s, %s/%s from %s to %s" $bit $::env(FLIP_INPUT) [$gate getName] [[$pin getMTerm] getName] [$used getName] [$spare getName]] \
    [format "revision flip: revision bit %d reads %d, was %d" $bit [expr {1 - $value}] $value] \
    [format "revision flip: cells added %d, removed %d, moved %d" [llength $added] [llength $removed] [llength $moved]] \
    [format "revision flip: tie net loads after the change: %s" [join $pins_changed ", "]] \
    [format "revision flip: nets rerouted %d (%s)" [llength $rerouted] [join [lrange $rerouted 0 9] " "]] \
    [format "revision flip: router DRC %d, antenna violations %d, close cut pairs on rerouted nets %d, nets left unrouted %d" \
        $drc_count $antenna_count [llength $close_pairs] $unrouted] \
    [format "revision flip: wall time %.1f s, of which change and route %.1f s, on %s" $wall $route_seconds \
        [expr {$routed ? "$routed_before routed nets" : "an unrouted database, nothing routed"}]]]
set stream [open $report w]
foreach line $lines {
    puts $line
    puts $stream $line
}
foreach name [concat $added $removed $moved] {
    puts $stream "revision flip: cell changed $name"
}
foreach name $rerouted {
    puts $stream "revision flip: net rerouted $name"
}
close $stream

set failures {}
if {[llength $added] + [llength $removed] + [llength $moved] > 0} {
    lappend failures "cells changed: added $added, removed $removed, moved $moved"
}
if {$drc_count > 0 || $antenna_count > 0 || [llength $close_pairs] > 0 || $unrouted > 0} {
    lappend failures "routing not clean"
}
foreach failure $failures {
    puts "revision flip FAIL $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
