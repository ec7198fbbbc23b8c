# ============================================================================
# skew.tcl
# Clock insertion delay and skew across both levels
# ============================================================================

source [file join [file dirname [info script]] flat.tcl]

# An ideal clock has no insertion delay to measure, so no figure is given
# until both levels have their trees.
if {!$::clock_tree_built} {
    puts "sta skew: FAIL, no figure: the clocks are ideal, since these ports still drive clock pins directly: $untreed"
    exit 1
}
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        puts "sta skew: FAIL, no figure: clock [get_name $clock] is not propagated"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Sinks by group
# ----------------------------------------------------------------------------

set sinks {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set group top
    foreach lane $lanes {
        if {[string match "[get_full_name $lane]/*" $name]} {
            set group lane
        }
    }
    dict lappend sinks $group $pin
}
foreach sram $srams {
    foreach pin [get_pins -quiet [get_full_name $sram]/*_CLK] {
        dict lappend sinks sram $pin
    }
}

# ----------------------------------------------------------------------------
# Latency per corner
# ----------------------------------------------------------------------------

# Each sink's latency is the mean of its early and late rising arrival, as
# the sign-off command measures it for the port budgets. Its path walk
# needs the arrivals searched first.
sta::worst_slack_cmd max
set latency {}
dict for {group pins} $sinks {
    foreach pin $pins {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict for {clock by_corner} $arrivals {
            dict for {corner seconds} $by_corner {
                dict lappend latency [list $clock $corner $group] [sta::time_sta_ui $seconds]
            }
        }
    }
}
if {[dict size $latency] == 0} {
    puts "sta skew: FAIL, no clock reaches a sink"
    exit 1
}

set labels {top "top registers" sram "SRAM clock pins" lane "lane registers"}
foreach clock [lsort -unique [lmap key [dict keys $latency] {lindex $key 0}]] {
    foreach corner $corners {
        set all {}
        foreach group {top sram lane} {
            if {![dict exists $latency [list $clock $corner $group]]} {
                continue
            }
            set values [lsort -real [dict get $latency [list $clock $corner $group]]]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts [format "sta skew %-4s %-8s %-16s %5d sinks  latency %6.3f to %6.3f  mean %6.3f ns" \
                $clock $corner [dict get $labels $group] [llength $values] \
                [lindex $values 0] [lindex $values end] $mean]
            lappend all {*}$values
        }
        set all [lsort -real $all]
        puts [format "sta skew %-4s %-8s spread %.3f ns over %d sinks" \
            $clock $corner [expr {[lindex $all end] - [lindex $all 0]}] [llength $all]]
    }
}

# ----------------------------------------------------------------------------
# The late end of the top's registers at slow
# ----------------------------------------------------------------------------

# The top registers whose slow arrival is in the latest tenth are walked
# back to the clock port, and so are those of the middle tenth round the
# median. Each path splits into the trunk and the region's branch down to
# the region's tap (clktrunk_*, clkbranch_REGION_*), the tree builder's
# buffers below the tap, a clock gate and its tree when there is one, and
# the ECO's clock slew buffers (clkslew_*). The late tenth is counted by
# region, by the first tree buffer below the tap and by gate, and both
# tenths are given as the mean delay of each part, so that the part that
# makes the late end shows. One late path per branch is listed stage by
# stage.

# The pin that drives a pin's net, and the clock input of its cell
proc clock_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        return {}
    }
    set cell [get_cells -of_objects $driver]
    set input [get_pins -quiet [get_full_name $cell]/A]
    if {$input eq ""} {
        set input [get_pins -quiet [get_full_name $cell]/CLK]
    }
    return [list $driver $input $cell]
}

proc late_arrival {pin} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {clock by_corner} $arrivals {
        if {[dict exists $by_corner slow]} {
            return [sta::time_sta_ui [dict get $by_corner slow]]
        }
    }
    return ""
}

# A register's clock path from the port: {cell master cell_delay wire_delay},
# the wire being the one out of the cell
proc clock_path {pin} {
    set path {}
    set load $pin
    set load_arrival [late_arrival $pin]
    while {1} {
        set found [clock_driver $load]
        if {[llength $found] == 0} {
            break
        }
        lassign $found driver input cell
        set driver_arrival [late_arrival $driver]
        if {$input eq "" || $driver_arrival eq "" || $load_arrival eq ""} {
            break
        }
        set input_arrival [late_arrival $input]
        if {$input_arrival eq ""} {
            break
        }
        set path [linsert $path 0 [list [get_full_name $cell] [get_property $cell ref_name] \
            [expr {$driver_arrival - $input_arrival}] [expr {$load_arrival - $driver_arrival}]]]
        set load $input
        set load_arrival $input_arrival
    }
    return $path
}

# A path's parts: {region branch gate port_in trunk tree gate_tree slew stages}
proc path_parts {path} {
    set region "-"
    set branch "-"
    set gate "none"
    set parts {trunk 0.0 tree 0.0 gated 0.0 slew 0.0}
    set part trunk
    set stages 0
    set first 1
    foreach stage $path {
        lassign $stage cell master cell_delay wire_delay
        set delay [expr {$cell_delay + $wire_delay}]
        if {$first} {
            # The port's own wire into the first cell counts with the trunk
            set first 0
        }
        if {[regexp {^clkbranch_([a-z]+[0-9]*)_} $cell -> name]} {
            set region $name
            set part trunk
        } elseif {[string match clktrunk_* $cell]} {
            set part trunk
        } elseif {[string match clkslew_* $cell]} {
            set part slew
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set gate $cell
            set part gated
        } elseif {$part eq "trunk"} {
            set part tree
            set branch $cell
        }
        if {$part ne "trunk"} {
            incr stages
        }
        dict set parts $part [expr {[dict get $parts $part] + $delay}]
    }
    return [list $region $branch $gate $parts $stages]
}

if {[lsearch -exact $corners slow] >= 0 && [dict exists $sinks top]} {
    set arrivals {}
    foreach pin [dict get $sinks top] {
        set arrival [late_arrival $pin]
        if {$arrival ne ""} {
            lappend arrivals [list $pin $arrival]
        }
    }
    set arrivals [lsort -real -index 1 $arrivals]
    set count [llength $arrivals]
    if {$count < 10} {
        puts "sta skew: FAIL, [llength $arrivals] slow arrivals at top registers"
        exit 1
    }
    set tenth [expr {$count / 10}]
    set median [lindex $arrivals [expr {$count / 2}] 1]
    set late [lrange $arrivals end-[expr {$tenth - 1}] end]
    set middle [lrange $arrivals [expr {$count / 2 - $tenth / 2}] [expr {$count / 2 + $tenth / 2 - 1}]]
    puts [format "sta skew late: %d of %d top registers at %.3f to %.3f ns, median %.3f ns" \
        [llength $late] $count [lindex $late 0 1] [lindex $late end 1] $median]
    foreach {label set} [list late $late middle $middle] {
        set by_region {}
        set by_branch {}
        set by_gate {}
        set sums {trunk 0.0 tree 0.0 gated 0.0 slew 0.0 stages 0}
        set behind_slew 0
        foreach entry $set {
            lassign $entry pin arrival
            set path [clock_path $pin]
            lassign [path_parts $path] region branch gate parts stages
            dict incr by_region $region
            dict incr by_branch "$region $branch"
            dict incr by_gate $gate
            foreach key {trunk tree gated slew} {
                dict set sums $key [expr {[dict get $sums $key] + [dict get $parts $key]}]
            }
            dict set sums stages [expr {[dict get $sums stages] + $stages}]
            if {[dict get $parts slew] > 0} {
                incr behind_slew
            }
            if {$label eq "late" && ![info exists shown($region,$branch)]} {
                set shown($region,$branch) [list [get_full_name $pin] $arrival $path]
            }
        }
        set n [llength $set]
        puts [format "sta skew %-6s mean: port to tap %.3f, tree below tap %.3f, gate and its tree %.3f, clock slew buffers %.3f ns; %.1f stages below the tap; %d behind a clock slew buffer" \
            $label [expr {[dict get $sums trunk] / $n}] [expr {[dict get $sums tree] / $n}] \
            [expr {[dict get $sums gated] / $n}] [expr {[dict get $sums slew] / $n}] \
            [expr {double([dict get $sums stages]) / $n}] $behind_slew]
        foreach {kind table} [list region $by_region branch $by_branch gate $by_gate] {
            foreach {key value} [lsort -stride 2 -index 1 -integer -decreasing $table] {
                puts [format "sta skew %-6s by %-6s %5d  %s" $label $kind $value $key]
            }
        }
    }
    # The ECO's useful-skew buffers (clkskew_*), each ahead of one register's
    # clock pin or of another such buffer, and the delay that they add
    set skew_buffers [get_cells -quiet clkskew_*]
    set skew_delay 0.0
    foreach cell $skew_buffers {
        set name [get_full_name $cell]
        set in  [late_arrival [get_pins $name/A]]
        set out [late_arrival [get_pins $name/X]]
        if {$in ne "" && $out ne ""} {
            set skew_delay [expr {$skew_delay + $out - $in}]
        }
    }
    set skewed_registers 0
    if {[llength $skew_buffers] > 0} {
        set skewed [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet clkskew_*/X]] -filter "direction == input"]
        set skewed_registers [llength [lsearch -all -inline -not [lmap pin $skewed {get_full_name $pin}] clkskew_*]]
    }
    puts [format "sta skew useful: %d registers behind %d useful-skew buffers, %.3f ns of slow delay in all" \
        $skewed_registers [llength $skew_buffers] $skew_delay]
    foreach key [lsort [array names shown]] {
        lassign $shown($key) pin arrival path
        puts [format "sta skew late path %s at %.3f ns (%s)" $pin $arrival $key]
        foreach stage $path {
            lassign $stage cell master cell_delay wire_delay
            puts [format "sta skew late stage   %-16s %6.3f cell %6.3f wire  %s" $master $cell_delay $wire_delay $cell]
        }
    }
}
