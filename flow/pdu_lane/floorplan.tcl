# ============================================================================
# floorplan.tcl
# Port lane outline, rows, tracks and pins
# ============================================================================

set stage_input $::env(LEVEL_DIR)/synth.v
source $::env(FLOW_DIR)/load.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Whole sites across and whole rows up, so the block drops onto the top's
# placement grid. One row and eight sites are kept free inside the edge
# for the pin access.
set site_width 0.48
set row_height 3.78
set die_width  [expr {$::env(LANE_SITES) * $site_width}]
set die_height [expr {$::env(LANE_ROWS) * $row_height}]
set core_x [expr {8 * $site_width}]
set core_y $row_height

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]] \
    -site CoreSite

source $::env(FLOW_DIR)/tracks.tcl
cut_rows

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The receive stream faces the TCP pins at the die's west edge, everything
# else the clamps and arbiter to the east.
set west_pins [get_ports {rx_*}]
set east_pins [get_ports -filter "name !~ rx_*" *]

set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -group -order -pin_names [get_ports {desc_data[*]}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -corner_avoidance 10

write_db $::env(LEVEL_DIR)/floorplan.odb
