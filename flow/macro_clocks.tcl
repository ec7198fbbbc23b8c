# ============================================================================
# macro_clocks.tcl
# Macro clock pins taken off before the tree and hung after
# ============================================================================

# The tree builder puts the macros on the clock gates' tree and balances it
# against the registers by estimate, which clocked the SRAMs about 1 ns after
# the registers round them. Their clock pins are therefore taken off the
# clock net before the tree is built, and each is hung afterwards on the
# tree net that reaches the slow corner's target for it. Registers named in
# CTS_REGISTER_LEAD are taken off and hung the same way, in groups.

proc iterm_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The clock port's net above a pin, through buffers alone, or NULL
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return $net
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return NULL
        }
        set input [[$driver getInst] findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    return NULL
}

proc detach_macro_clocks {} {
    set block [ord::get_db_block]
    set clock_nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend clock_nets [[$bterm getNet] getName]
            }
        }
    }

    set detached {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $clock_nets} {
                continue
            }
            lappend detached [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
    puts "macro clocks: [llength $detached] pins taken off the clock nets"

    # Registers with a lead of their own
    set registers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [is_clock_gate $inst] || [register_lead $inst] eq ""} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getName] ni $clock_nets} {
                continue
            }
            lappend detached [list $iterm [$net getName]]
            $iterm disconnect
            incr registers
        }
    }
    puts "macro clocks: $registers register clock pins taken off the clock nets"
    return $detached
}

# The entry of CTS_REGISTER_LEAD that names an instance, or ""
proc register_entry {inst} {
    if {![info exists ::env(CTS_REGISTER_LEAD)]} {
        return ""
    }
    foreach {pattern value} $::env(CTS_REGISTER_LEAD) {
        if {[string match $pattern [$inst getName]]} {
            return [list $pattern $value]
        }
    }
    return ""
}

proc register_lead {inst} {
    return [lindex [register_entry $inst] 1]
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc is_clock_gate {inst} {
    return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

# The buffers that a clock net reaches through buffers alone, less the pins'
# own, and the registers that they clock, each with its slow arrival
proc clock_tree {root} {
    set drivers {}
    set registers {}
    set nets [list [[ord::get_db_block] findNet $root]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set inst [$load getInst]
                set master [$inst getMaster]
                if {[string match sg13g2_buf_* [$master getName]]} {
                    set output [$inst findITerm X]
                    if {[$output getNet] ne "NULL" && ![string match clkmacro_* [$inst getName]]
                        && ![string match clkskew_* [$inst getName]]} {
                        lappend drivers $output
                        lappend next [$output getNet]
                    }
                } elseif {![$master isBlock] && ![is_clock_gate $inst]} {
                    lappend registers [list $load [get_property [iterm_pin $load] arrival_max_rise]]
                }
            }
        }
        set nets $next
    }
    return [list $drivers $registers]
}

# Median arrival of the registers within CTS_MACRO_RADIUS um of a point, or
# of all of them where none is
proc local_arrival {registers x y} {
    set radius [expr {$::env(CTS_MACRO_RADIUS) * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set arrivals {}
    foreach register $registers {
        lassign $register sink arrival
        lassign [$sink getAvgXY] found sx sy
        if {abs($sx - $x) + abs($sy - $y) <= $radius} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        set arrivals [lmap register $registers {lindex $register 1}]
    }
    return [median $arrivals]
}

# A pin's lead: the third field of its entry where there is one (a clock
# gate's own tree), else what CTS_REGISTER_LEAD gives for its instance or
# CTS_MACRO_LEAD for its master
proc macro_lead {entry} {
    lassign $entry iterm clock_net lead
    if {$lead ne ""} {
        return $lead
    }
    set lead [register_lead [$iterm getInst]]
    if {$lead ne ""} {
        return $lead
    }
    set master [[[$iterm getInst] getMaster] getName]
    foreach {pattern value} $::env(CTS_MACRO_LEAD) {
        if {[string match $pattern $master]} {
            return $value
        }
    }
    return 0.0
}

# The free tree output whose arrival plus a new buffer and its wire to the
# point comes nearest the target. The buffer is taken at 0.06 ns and the
# wire at 0.26 ps/um, as placement parasitics gave on the first trial, and
# 0.1 ps/um is charged for the length.
proc nearest_driver {drivers x y target} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_cost 1e9
    foreach driver $drivers {
        if {[llength [[$driver getNet] getITerms]] > 8} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        set arrival [get_property [iterm_pin $driver] arrival_max_rise]
        set cost [expr {abs($arrival + 0.06 + 0.00026 * $distance - $target) + 0.0001 * $distance}]
        if {$cost < $best_cost} {
            set best [list $driver $arrival $distance]
            set best_cost $cost
        }
    }
    return $best
}

# Registers on port paths. Sign-off holds each register that a data port
# reaches, or that reaches one, within 0.5 ns of the mean clock arrival of
# all registers, since the port budgets count from that mean. A clock gate
# hung by the registers round it can miss that: route13 hung the place
# FIFO's output entry by its neighbours in the east, and its 123 registers
# arrived 0.60 ns after the mean at slow. The scan, test, reset and clock
# ports are left out, as the functional modes hold or exclude them.
proc data_ports {} {
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clocks [get_full_name $source]
        }
    }
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ni $clocks && ![string match scan_* $name] && $name ni {test_mode rst_n presetn}} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    return [list $inputs $outputs]
}

# The sinks of a gate that lie on a port path. Eight sinks spread over the
# list are tried first, and the rest only where one of them does.
proc port_sinks {sinks ports} {
    lassign $ports inputs outputs
    set on_port {}
    set step [expr {max(1, [llength $sinks] / 8)}]
    set sampled 0
    for {set index 0} {$index < [llength $sinks]} {incr index $step} {
        if {[is_port_register [lindex $sinks $index] $inputs $outputs]} {
            set sampled 1
            break
        }
    }
    if {!$sampled} {
        return {}
    }
    foreach sink $sinks {
        if {[is_port_register $sink $inputs $outputs]} {
            lappend on_port $sink
        }
    }
    return $on_port
}

proc is_port_register {sink inputs outputs} {
    set inst [[$sink getInst] getName]
    if {[llength [find_timing_paths -from [iterm_pin $sink] -to $outputs -path_delay max]] > 0} {
        return 1
    }
    set data [sta::find_pin $inst/D]
    return [expr {$data ne "NULL" && $data ne "" &&
                  [llength [find_timing_paths -from $inputs -to $data -path_delay max]] > 0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Halfway between the earliest and the latest value: a gate's registers on
# port paths spread (the R2T generator's beat gate by 0.42 ns at route14's
# tree stage), and the offset limit binds at both ends
proc midrange {values} {
    return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

# The arrival that a pin aims at: for a gate with registers on port paths,
# the mean of the tree's registers; else the median of those round it
proc pin_reference {entry registers x y} {
    if {[llength $entry] > 3 && [llength [lindex $entry 3]] > 0} {
        return [mean [lmap register $registers {lindex $register 1}]]
    }
    return [local_arrival $registers $x $y]
}

proc centroid {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
}

# The detached pins in the groups that share a hanging buffer: one pin
# each, but the registers of one clock and one CTS_REGISTER_LEAD entry
# sorted across the longer side of their spread and split evenly into
# groups within the kit's fanout limit of 8
proc hanging_groups {detached} {
    set groups {}
    set rows [dict create]
    foreach entry $detached {
        set inst [[lindex $entry 0] getInst]
        if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
            lappend groups [list $entry [list [lindex $entry 0]]]
        } else {
            dict lappend rows [list [lindex $entry 1] [register_entry $inst]] $entry
        }
    }
    dict for {key entries} $rows {
        set placed {}
        foreach entry $entries {
            lassign [[lindex $entry 0] getAvgXY] found x y
            lappend placed [list $entry $x $y]
        }
        set xs [lmap item $placed {lindex $item 1}]
        set ys [lmap item $placed {lindex $item 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set placed [lsort -integer -index $axis $placed]
        set total  [llength $placed]
        set count  [expr {($total + 7) / 8}]
        for {set index 0} {$index < $count} {incr index} {
            set group [lrange $placed [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
            lappend groups [list [lindex $group 0 0] [lmap item $group {lindex $item 0 0}]]
        }
    }
    return $groups
}

# Tree outputs within a reach of a point, or all of them where none is
proc drivers_within {drivers x y reach} {
    set reach [expr {$reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set near {}
    foreach driver $drivers {
        lassign [$driver getAvgXY] found dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach} {
            lappend near $driver
        }
    }
    return [expr {[llength $near] > 0 ? $near : $drivers}]
}

# The drivers that a register group with a lead chooses from: those within
# CTS_REGISTER_REACH um, since a group hung on a driver 1,081 um away lost
# 0.14 ns to the slow edge of its long wire in a trial. Where none of them
# comes within 0.05 ns of the target, the reach is doubled, twice at most:
# a trial's group of six control SRAM read registers found only drivers at
# 2.655 ns within its reach, against a target of 2.354 ns, and launched
# its paths into stage D 0.57 ns after their capture.
proc lead_drivers {drivers x y target} {
    foreach scale {1 2 4} {
        set near [drivers_within $drivers $x $y [expr {$scale * $::env(CTS_REGISTER_REACH)}]]
        set best [nearest_driver $near $x $y $target]
        if {$best ne ""} {
            lassign $best driver arrival distance
            if {abs($arrival + 0.06 + 0.00026 * $distance - $target) <= 0.05} {
                break
            }
        }
    }
    return $near
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Each pin's target is the median slow-corner arrival of its clock's ungated
# registers round it (for a gate on port paths, their mean over the tree),
# less its lead. It is hung on the nearest driver
# through a buffer of its own beside the tree buffer, so that a long wire to
# it never slows the tree: a lane hung straight on the trunk held half the
# registers 0.6 ns late in the first routed top. A group of registers takes
# its target at its centroid and shares one buffer.
proc attach_macro_clocks {detached} {
    if {[llength $detached] == 0} {
        return
    }
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set trees [dict create]
    foreach root [lsort -unique [lmap entry $detached {lindex $entry 1}]] {
        dict set trees $root [clock_tree $root]
    }

    set hung {}
    foreach group [hanging_groups $detached] {
        lassign $group entry iterms
        set clock_net [lindex $entry 1]
        lassign [dict get $trees $clock_net] drivers registers
        lassign [centroid $iterms] x y
        set name [pin_name [lindex $iterms 0]]
        if {[llength $iterms] > 1} {
            append name " and [expr {[llength $iterms] - 1}] more"
        }
        if {[llength $registers] == 0} {
            error "macro_clocks.tcl: no register on $clock_net for $name"
        }
        set target [expr {[pin_reference $entry $registers $x $y] - [macro_lead $entry]}]
        if {[register_lead [[lindex $iterms 0] getInst]] ne ""} {
            set drivers [lead_drivers $drivers $x $y $target]
        }
        set best [nearest_driver $drivers $x $y $target]
        if {$best eq ""} {
            error "macro_clocks.tcl: no clock buffer with a free output for $name"
        }
        lassign $best driver arrival distance
        foreach iterm $iterms {
            $iterm connect [$driver getNet]
        }
        lappend hung [list $iterms $driver]
        puts [format "macro clocks: %-48s target %.3f ns, %s at %.3f ns, %.0f um" \
                  $name $target [[$driver getInst] getName] $arrival $distance]
    }

    # The buffers go in once every pin is hung, on fresh parasitics
    estimate_parasitics -placement
    set buffers 0
    foreach entry $hung {
        lassign $entry iterms driver
        lassign [$driver getAvgXY] found x y
        incr buffers
        insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets [[$driver getNet] getName]] \
            -load_pins [lmap iterm $iterms {iterm_pin $iterm}] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clkmacro_$buffers -net_name clknet_macro_$buffers
    }
}

# A pin's hanging buffer moved onto the driver that comes nearest a new
# target at the pin (nearest_driver), and placed beside it. Returns that
# driver's entry, or "" where none is free.
proc move_hanging_buffer {buffer drivers x y target} {
    set best [nearest_driver $drivers $x $y $target]
    if {$best eq ""} {
        return ""
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[lindex $best 0] getNet]
    lassign [[lindex $best 0] getAvgXY] found bx by
    $buffer setLocation $bx $by
    return $best
}

# The pins below a hanging buffer
proc hanging_pins {buffer} {
    set pins {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Once the long wires are buffered and the cells legal, the registers round
# each pin have moved (0.2 ns on the first trial). Each pin whose effective
# arrival (its gated registers' median, the midrange of those on port paths
# for a gate that has them, or its own plus its lead) misses its reference
# by more than 0.08 ns has its buffer moved to the driver that corrects it.
# A group of registers is judged once, by its median at its centroid.
proc correct_macro_clocks {detached} {
    if {[llength $detached] == 0} {
        return
    }
    set block [ord::get_db_block]
    set trees [dict create]
    foreach root [lsort -unique [lmap entry $detached {lindex $entry 1}]] {
        dict set trees $root [clock_tree $root]
    }

    set moved 0
    set errors {}
    set judged {}
    foreach entry $detached {
        lassign $entry iterm clock_net lead on_port
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match clkmacro_* [$buffer getName]] || [$buffer getName] in $judged} {
            continue
        }
        lappend judged [$buffer getName]
        lassign [dict get $trees $clock_net] drivers registers
        set pins [hanging_pins $buffer]
        lassign [centroid $pins] x y
        set arrival [median [lmap pin $pins {get_property [iterm_pin $pin] arrival_max_rise}]]
        if {[llength $on_port] > 0} {
            set effective [midrange [lmap sink $on_port {get_property [iterm_pin $sink] arrival_max_rise}]]
        } elseif {$lead ne ""} {
            set effective [median [lmap sink [gated_sinks [$iterm getInst]] {get_property [iterm_pin $sink] arrival_max_rise}]]
        } else {
            set effective [expr {$arrival + [macro_lead $entry]}]
        }
        set error [expr {$effective - [pin_reference $entry $registers $x $y]}]
        lappend errors [expr {abs($error)}]
        if {abs($error) <= 0.08} {
            continue
        }
        if {[register_lead [$iterm getInst]] ne ""} {
            set drivers [lead_drivers $drivers $x $y [expr {$arrival - $error}]]
        }
        if {[move_hanging_buffer $buffer $drivers $x $y [expr {$arrival - $error}]] ne ""} {
            incr moved
        }
    }
    estimate_parasitics -placement
    puts [format "macro clocks: %d of %d hanging buffers moved, median error %.3f ns before" $moved [llength $errors] [median $errors]]
}

# Register clock pins below a gate, through buffers and nested gates
proc gated_sinks {gate} {
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set inst [$load getInst]
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm X] getNet]
                } elseif {[is_clock_gate $inst]} {
                    lappend next [[$inst findITerm GCLK] getNet]
                } elseif {![[$inst getMaster] isBlock]} {
                    lappend sinks $load
                }
            }
        }
        set nets $next
    }
    return $sinks
}

# The tree builder leaves small gated nets on one buffer, which can exceed
# the kit's fanout limit (16 sinks on one sg13g2_buf_16 seen). Such a net's
# loads are sorted across the longer side and split into groups of at most
# LIMIT, each behind a new buffer of the driver's master at its centroid.
proc split_clock_fanout {limit} {
    set ::clock_fanout_buffers 0
    set block [ord::get_db_block]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    foreach net $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $iterm $x $y]
            }
        }
        if {[llength $loads] <= $limit || $driver eq ""} {
            continue
        }
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set loads  [lsort -integer -index $axis $loads]
        set groups [expr {([llength $loads] + $limit - 1) / $limit}]
        set size   [expr {([llength $loads] + $groups - 1) / $groups}]
        set master [[[$driver getInst] getMaster] getName]
        set dbu    [$block getDbUnitsPerMicron]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($dbu)}]
            set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / double($dbu)}]
            incr ::clock_fanout_buffers
            insert_buffer -buffer_cell $master -net [get_nets [$net getName]] \
                -load_pins [lmap load $group {iterm_pin [lindex $load 0]}] -location [list $cx $cy] \
                -buffer_name clkfanout_$::clock_fanout_buffers -net_name clknet_fanout_$::clock_fanout_buffers
        }
        puts "clock fanout: [$net getName] split from [llength $loads] loads into $groups groups"
    }
}
