# ============================================================================
# ir.tcl
# Static IR drop summed over the lane and the top
# ============================================================================

package require json

# Sign-off measures each level at the workload's own power. Drop scales with
# current, so the 2% limit at 1.25 times that power is 1.6% here, split as
# 0.5% in the lane and 1.1% at the top.
set scale       1.25
set limit_pct   2.0
set limit_mv    24.0
set share_pct   {pdu_lane 0.5 guthrie_pdu 1.1}

# Lanes 0 and 1 take their VDD pins from VDD, lanes 2 and 3 from VDD_SW
set rails {
    VDD    {VDD VDD}
    VDD_SW {VDD VDD_SW}
    VSS    {VSS VSS}
}

# ----------------------------------------------------------------------------
# Drops per level
# ----------------------------------------------------------------------------

set failures {}
set drop {}
foreach {level folder} [list pdu_lane $::env(STA_LANE_SIGNOFF) guthrie_pdu $::env(STA_TOP_SIGNOFF)] {
    set path $folder/report.json
    if {![file exists $path]} {
        puts "sta ir: FAIL, no sign-off report of $level at $path, so there is no IR figure to add"
        exit 1
    }
    set stream [open $path]
    set report [json::json2dict [read $stream]]
    close $stream
    if {[dict get $report top] ne $level} {
        puts "sta ir: FAIL, $path reports [dict get $report top], not $level"
        exit 1
    }
    if {![dict exists $report checks ir]} {
        puts "sta ir: FAIL, no ir figures in $folder, since that sign-off run has not run its ir check"
        exit 1
    }
    foreach item [dict get $report checks ir items] {
        set name [dict get $item name]
        set text [dict get $item text]
        if {![regexp {^drop/(\S+)$} $name -> net]} {
            continue
        }
        if {![regexp {^(\S+) % \([^)]*\), (\S+) mV at } $text -> pct mv]} {
            puts "sta ir: FAIL, $level $net has no figure: $text"
            exit 1
        }
        dict set drop $level $net [list $pct $mv]
    }
}

# ----------------------------------------------------------------------------
# Sum per rail
# ----------------------------------------------------------------------------

puts "sta ir rail     lane %   top %   sum %   x1.25 %   x1.25 mV"
dict for {rail nets} $rails {
    lassign $nets lane_net top_net
    set values {}
    foreach level {pdu_lane guthrie_pdu} net [list $lane_net $top_net] {
        if {![dict exists $drop $level $net]} {
            puts "sta ir: FAIL, the $level report has no drop on $net"
            exit 1
        }
        lassign [dict get $drop $level $net] pct mv
        if {$pct > [dict get $share_pct $level]} {
            lappend failures [format "%s %s %.3f%% over its share of %.1f%%" $level $net $pct [dict get $share_pct $level]]
        }
        lappend values $pct $mv
    }
    lassign $values lane_pct lane_mv top_pct top_mv
    set sum_pct [expr {$lane_pct + $top_pct}]
    set sum_mv  [expr {$lane_mv + $top_mv}]
    puts [format "sta ir %-7s %7.3f %7.3f %7.3f %9.3f %10.2f" $rail $lane_pct $top_pct $sum_pct \
        [expr {$scale * $sum_pct}] [expr {$scale * $sum_mv}]]
    if {$scale * $sum_pct > $limit_pct || $scale * $sum_mv > $limit_mv} {
        lappend failures [format "%s %.3f%% (%.2f mV) at 1.25 times the power, over %.0f%% (%.0f mV)" \
            $rail [expr {$scale * $sum_pct}] [expr {$scale * $sum_mv}] $limit_pct $limit_mv]
    }
}

foreach failure $failures {
    puts "sta ir: FAIL, $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "sta ir: every rail within 2% (24 mV) and both shares met"
