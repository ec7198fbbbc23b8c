# ============================================================================
# detail_route.tcl
# Filler cells and detailed route
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(LEVEL_DIR)/global_route.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/tracks.tcl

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

detailed_route \
    -output_drc $level_dir/detail_route_drc.rpt \
    -output_maze $level_dir/detail_route_maze.log \
    -droute_end_iter 64 \
    -verbose 1

# The router's own checker, afresh, as sign-off reads it
check_antennas -report_file $level_dir/detail_route_antenna.rpt

source $::env(FLOW_DIR)/spare_count.tcl
write_db $level_dir/detail_route.odb
