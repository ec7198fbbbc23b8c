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
