# ============================================================================
# timing.tcl
# Placed timing at the slow corner in one mode
# ============================================================================

# Sign-off holds the test controls per mode, and so does this report
set stage_input $::env(LEVEL_DIR)/detail_place.odb
set keep_test_controls 1
source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

set mode   $::env(SIGNOFF_MODE)
set report $::env(LEVEL_DIR)/timing_$mode.rpt

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]

report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $report
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report

puts [format "timing %s %s setup %.3f tns %.3f hold %.3f" \
    $::env(DESIGN_NAME) $mode $setup $tns $hold]
