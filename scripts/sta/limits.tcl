# ============================================================================
# limits.tcl
# Load and slew against library limits, one level
# ============================================================================

source [file join [file dirname [info script]] flat.tcl]

set mode      $::env(SIGNOFF_MODE)
set limit_pct $::env(STA_LIMIT_PCT)
set report    $::env(STA_REPORT)
set_cmd_units -capacitance fF -time ns
if {!$::clock_tree_built} {
    puts "sta note: clocks ideal, since these ports still drive clock pins directly: $untreed"
}

# ----------------------------------------------------------------------------
# Ratio per pin
# ----------------------------------------------------------------------------

# The timer lists every pin that has a limit, its own or its library's,
# with the SDC's limits folded in. The list is sorted by slack, which is
# not the order of the ratio, so all of it is read.
set figures {load_ratio {-max_capacitance fF} slew_ratio {-max_slew ns}}
set failures {}
set stream [open $report w]
foreach corner $corners {
    dict for {figure setting} $figures {
        lassign $setting option unit
        sta::redirect_string_begin
        report_check_types $option -scenes $corner -max_count 100000000 -digits 6 -no_line_splits
        set listing [sta::redirect_string_end]
        set worst {0.0 - 0.0 0.0}
        set over {}
        set pins 0
        set unparsed {}
        foreach line [split $listing \n] {
            if {[regexp {^(\s*|max \S+|Pin\s+Limit\s.*|-+)$} $line]} {
                continue
            }
            if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
                lappend unparsed $line
                continue
            }
            incr pins
            if {$limit <= 0.0} {
                continue
            }
            set ratio [expr {100.0 * $value / $limit}]
            if {$ratio > [lindex $worst 0]} {
                set worst [list $ratio $pin $value $limit]
            }
            if {$ratio > $limit_pct} {
                lappend over [list $ratio $pin $value $limit]
            }
        }
        if {[llength $unparsed] > 0} {
            lappend failures $figure "[llength $unparsed] lines of the timer's list at $corner not read, such as [lindex $unparsed 0]"
        }
        if {$pins == 0} {
            lappend failures $figure "no pin with a limit at $corner"
            continue
        }
        lassign $worst ratio pin value limit
        puts [format "sta %-10s %-11s %-6s %-15s %5.1f%%  %8.4g of %-8.4g %-2s %s  (%d pins, %d over %g%%)" \
            $figure $level $mode $corner $ratio $value $limit $unit $pin $pins [llength $over] $limit_pct]
        foreach entry [lsort -real -decreasing -index 0 $over] {
            lassign $entry ratio pin value limit
            puts $stream [format "%-10s %-15s %5.1f%%  %8.4g of %-8.4g %-2s %s" $figure $corner $ratio $value $limit $unit $pin]
        }
        if {[llength $over] > 0} {
            lappend failures $figure [format "%.1f%% at %s on %s, over %g%%" [lindex $worst 0] $corner \
                                          [lindex $worst 1] $limit_pct]
        }
    }
}
close $stream

foreach {figure failure} $failures {
    puts "sta $figure: FAIL, $level $mode $failure"
}
if {[llength $failures] > 0} {
    puts "sta limits $level $mode: FAIL (pins over $limit_pct% in $report)"
    exit 1
}
puts "sta limits $level $mode: load and slew within $limit_pct% of their limits at every corner"
