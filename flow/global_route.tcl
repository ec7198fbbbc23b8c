# ============================================================================
# global_route.tcl
# Global route, timing repair on its parasitics and antenna repair
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(LEVEL_DIR)/cts.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/tracks.tcl

set level_dir $::env(LEVEL_DIR)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# A route left with overflow is kept for inspection, and the stage fails
file delete -force $level_dir/global_route_congestion.rpt
if {[catch {global_route -congestion_iterations 50 -allow_congestion \
                -congestion_report_file $level_dir/global_route_congestion.rpt -verbose}]} {
    error "global_route.tcl: global route did not finish"
}
if {[file exists $level_dir/global_route_congestion.rpt] && [file size $level_dir/global_route_congestion.rpt] > 0} {
    write_db $level_dir/global_route_congested.odb
    error "global_route.tcl: global route left overflow, see global_route_congestion.rpt"
}
estimate_parasitics -global_routing

puts "global route before repair"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# New buffers are routed incrementally, so the guides of untouched nets
# stay. Slews are held as after the tree. At the top the incremental route
# stops on an edge whose usage wraps below zero (GRT-0229, usage 65535) as
# soon as repair moves cells, so GRT_REPAIR_ESTIMATE=placement repairs there
# on placement parasitics and routes the whole design afresh after it.
set fresh_route [expr {[info exists ::env(GRT_REPAIR_ESTIMATE)] && $::env(GRT_REPAIR_ESTIMATE) eq "placement"}]
if {$fresh_route} {
    estimate_parasitics -placement
} else {
    global_route -start_incremental
}
set_dont_use [get_lib_cells */sg13g2_buf_1]
if {[info exists ::env(REPAIR_MAX_TRANSITION)]} {
    set_max_transition $::env(REPAIR_MAX_TRANSITION) [current_design]
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
if {$fresh_route} {
    file delete -force $level_dir/global_route_congestion.rpt
    global_route -congestion_iterations 50 -allow_congestion \
        -congestion_report_file $level_dir/global_route_congestion.rpt
    if {[file exists $level_dir/global_route_congestion.rpt] && [file size $level_dir/global_route_congestion.rpt] > 0} {
        write_db $level_dir/global_route_congested.odb
        error "global_route.tcl: global route after repair left overflow, see global_route_congestion.rpt"
    }
} else {
    global_route -end_incremental -congestion_report_file $level_dir/global_route_repair_congestion.rpt
}
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 10
detailed_placement
check_placement -verbose
global_connect
check_antennas -report_file $level_dir/global_route_antenna.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

puts "global route after repair"
report_design_area
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $level_dir/global_route.odb
