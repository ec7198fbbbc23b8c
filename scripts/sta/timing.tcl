# ============================================================================
# timing.tcl
# Flat setup and hold of both levels in one mode
# ============================================================================

source [file join [file dirname [info script]] flat.tcl]

set mode   $::env(SIGNOFF_MODE)
set report $::env(STA_REPORT)
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
if {!$::clock_tree_built} {
    puts "sta note: clocks ideal, since these ports still drive clock pins directly: $untreed"
}

# ----------------------------------------------------------------------------
# Worst paths per corner
# ----------------------------------------------------------------------------

set failed 0
close [open $report w]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    puts [format "sta timing %-6s %-8s setup %8.3f  tns %10.3f  hold %7.3f  (%s clocks)" \
        $mode $corner $setup $tns $hold $clocks]
    if {$setup < 0.0 || $hold < 0.0} {
        set failed 1
    }
    # An unconstrained design reports an infinite slack
    if {$setup > 1e6 || $hold > 1e6} {
        puts "sta timing $mode $corner: FAIL, no constrained path"
        set failed 1
    }
    report_checks -scenes $corner -path_delay max -group_path_count 5 -sort_by_slack -digits 3 >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $report
}

if {$failed} {
    puts "sta timing $mode: FAIL (paths in $report)"
    exit 1
}
puts "sta timing $mode: setup and hold met at every corner"
