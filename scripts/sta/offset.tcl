# ============================================================================
# offset.tcl
# Port register offset from the sign-off runs
# ============================================================================

package require json

set limit_ns $::env(STA_OFFSET_NS)

# The command's port_skew_ns figure also counts shift, whose chain ends are
# not aimed at the mean arrival, so the offset is read from its own items
# for clk in the functional modes at slow. The lane has no sw_off mode.
set modes {pdu_lane {func} guthrie_pdu {func sw_off}}

# ----------------------------------------------------------------------------
# Items per level
# ----------------------------------------------------------------------------

set failures {}
set worst {0.0 -}
foreach {level folder} [list pdu_lane $::env(STA_LANE_SIGNOFF) guthrie_pdu $::env(STA_TOP_SIGNOFF)] {
    set path $folder/report.json
    if {![file exists $path]} {
        puts "sta port_offset: FAIL, no sign-off report of $level at $path"
        exit 1
    }
    set stream [open $path]
    set report [json::json2dict [read $stream]]
    close $stream
    if {[dict get $report top] ne $level} {
        puts "sta port_offset: FAIL, $path reports [dict get $report top], not $level"
        exit 1
    }
    if {![dict exists $report checks clocks items]} {
        puts "sta port_offset: FAIL, no clocks items in $path, since that sign-off run has not run its clocks check"
        exit 1
    }

    foreach mode [dict get $modes $level] {
        set found 0
        foreach item [dict get $report checks clocks items] {
            set name [dict get $item name]
            if {![regexp "^port_skew/$mode/(slow\[^/\]*)/clk\$" $name -> corner]} {
                continue
            }
            incr found
            set text [dict get $item text]
            if {![regexp {^(\S+) ns \(at most (\S+)\), (\S+) at (\S+), mean (\S+);} $text -> offset bar pin arrival mean]} {
                puts "sta port_offset: FAIL, $level $name has no figure: $text"
                exit 1
            }
            puts [format "sta port_offset %-11s %-6s %-15s %.3f ns  %s at %s, mean %s  (command's bar %s)" \
                $level $mode $corner $offset $pin $arrival $mean $bar]
            if {$offset > [lindex $worst 0]} {
                set worst [list $offset "$level $mode $corner $pin"]
            }
            if {$offset > $limit_ns} {
                lappend failures [format "%s %s %.3f ns on %s, over %.3f ns" $level $mode $offset $pin $limit_ns]
            }
        }
        if {$found != 1} {
            puts "sta port_offset: FAIL, $path has $found port_skew items for clk in $mode at slow, not 1"
            exit 1
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
    puts "sta port_offset: FAIL, $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts [format "sta port_offset: worst %.3f ns (%s), within %.3f ns" {*}$worst $limit_ns]
