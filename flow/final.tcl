# ============================================================================
# final.tcl
# Final database, netlist, parasitics and routed timing
# ============================================================================

set ::clock_tree_built 1
# The top level's routed database comes through its ECO stage
set stage_input $::env(LEVEL_DIR)/detail_route.odb
if {[info exists ::env(FINAL_INPUT)]} {
    set stage_input $::env(LEVEL_DIR)/$::env(FINAL_INPUT).odb
}
source $::env(FLOW_DIR)/load.tcl

set level_dir $::env(LEVEL_DIR)
set design    $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Both are written ahead of extraction, which drops the router's patches.
# The DEF lies in the flow's results folder, where the GDS stream finds the
# LEF files by its technology file's relative paths.
global_connect
source $::env(FLOW_DIR)/spare_count.tcl
write_db $level_dir/final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $level_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's rules are nominal. Slow and fast take their capacitance 12%
# above and below it, the spread of the kit's other rule sets.
file mkdir $level_dir/parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $level_dir/parasitics/typ.spef

set nominal [open $level_dir/parasitics/typ.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open $level_dir/parasitics/$corner.spef w]
    puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $spef
    read_spef -corner $corner $level_dir/parasitics/$corner.spef
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

report_design_area
report_clock_skew
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
puts [format "routed %s setup %.3f tns %.3f hold %.3f" $design $setup $tns $hold]
