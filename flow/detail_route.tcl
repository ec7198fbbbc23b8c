# ============================================================================
# detail_route.tcl
# Filler cells and detailed route
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(LEVEL_DIR)/global_route.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/tracks.tcl
source $::env(FLOW_DIR)/incremental.tcl

set level_dir $::env(LEVEL_DIR)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fillers go in ahead of the router, which then keeps its wires clear of
# them. No decap cells: theirs break M1.b on this kit.
filler_placement $::env(FLOW_FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_args [list \
    -output_drc $level_dir/detail_route_drc.rpt \
    -output_maze $level_dir/detail_route_maze.log \
    -droute_end_iter 64 \
    -verbose 1]
detailed_route {*}$route_args

# The router's own checker, afresh, as sign-off reads it. A level with
# DETAIL_ROUTE_ANTENNA_ROUNDS gives each net still over the rule a diode
# and routes again: the lane with its spare cells kept two nets at ratios
# of 221 and 233 against 200 from global route's repair. The top leaves
# them to its routed repair stage.
set antenna_rounds [expr {[info exists ::env(DETAIL_ROUTE_ANTENNA_ROUNDS)] ? $::env(DETAIL_ROUTE_ANTENNA_ROUNDS) : 0}]
set antenna_round 0
while {[check_antennas -report_file $level_dir/detail_route_antenna.rpt] > 0 && $antenna_round < $antenna_rounds} {
    incr antenna_round
    remove_fillers
    set places [cell_places [ord::get_db_block]]
    repair_antennas -iterations 1 -ratio_margin 10
    legalize_changed [ord::get_db_block] $places
    filler_placement $::env(FLOW_FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route {*}$route_args
}

source $::env(FLOW_DIR)/spare_count.tcl
write_db $level_dir/detail_route.odb
