# ============================================================================
# global_route.tcl
# Global route, timing repair on its parasitics and antenna repair
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(LEVEL_DIR)/cts.odb
source $::env(FLOW_DIR)/load.tcl
if {[info exists ::env(WIRE_CAP_SCALE)]} {
    source $::env(FLOW_DIR)/wire_rc.tcl
}
source $::env(FLOW_DIR)/tracks.tcl

set level_dir $::env(LEVEL_DIR)

# ----------------------------------------------------------------------------
# Diodes at the macros' edges
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/incremental.tcl
set macro_diodes [expr {[info exists ::env(MACRO_DIODES)] && $::env(MACRO_DIODES)}]
if {$macro_diodes} {
    source $::env(FLOW_DIR)/macro_diodes.tcl
    set places [cell_places [ord::get_db_block]]
    macro_diodes [ord::get_db_block]
    legalize_changed [ord::get_db_block] $places
    global_connect
}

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
# stay. Slews are held as after the tree. With GRT_REPAIR_ESTIMATE=routes,
# repair sees every untouched net as globally routed, detours round the SRAM
# rows included, and estimates only the nets that it changes from placement
# (estimates from global routes stop repair with RSZ-0074). Only new and
# resized cells are then legalized: the incremental route stops on an edge
# whose usage wraps below zero (GRT-0229, usage 65535) when legalization
# moves the whole design.
set on_routes [expr {[info exists ::env(GRT_REPAIR_ESTIMATE)] && $::env(GRT_REPAIR_ESTIMATE) eq "routes"}]
set repair_options {}
global_route -start_incremental
if {$on_routes} {
    set places [cell_places [ord::get_db_block]]
    est::set_parasitics_src placement
    lappend repair_options -skip_buffer_removal
}
set_dont_use [get_lib_cells */sg13g2_buf_1]
if {[info exists ::env(REPAIR_MAX_TRANSITION)]} {
    set_max_transition $::env(REPAIR_MAX_TRANSITION) [current_design]
}
repair_design -slew_margin 20 -cap_margin 20
# Where a level sets SETUP_REPAIR_TEST_MODE, setup repair holds test_mode
# at that value, as every mode timed at the core period does. At the top,
# left free, it opens paths from pm_clamp_enable to the scan outputs that
# no mode times at 8 ns, and repair spends itself there. Hold repair runs
# with it free, for the shift paths.
if {[info exists ::env(SETUP_REPAIR_TEST_MODE)]} {
    set_case_analysis $::env(SETUP_REPAIR_TEST_MODE) [get_ports test_mode]
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp {*}$repair_options
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
if {$macro_diodes} {
    macro_diodes [ord::get_db_block]
}
if {$on_routes} {
    legalize_changed [ord::get_db_block] $places
} else {
    detailed_placement
}
global_route -end_incremental -congestion_report_file $level_dir/global_route_repair_congestion.rpt
if {[file exists $level_dir/global_route_repair_congestion.rpt] && [file size $level_dir/global_route_repair_congestion.rpt] > 0} {
    write_db $level_dir/global_route_congested.odb
    error "global_route.tcl: global route after repair left overflow, see global_route_repair_congestion.rpt"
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

source $::env(FLOW_DIR)/spare_count.tcl
write_db $level_dir/global_route.odb
