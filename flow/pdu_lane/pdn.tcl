# ============================================================================
# pdn.tcl
# Port lane power grid on Metal1 and Metal5
# ============================================================================

set stage_input $::env(LEVEL_DIR)/scan.odb
source $::env(FLOW_DIR)/load.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# The same block sits on VDD (lanes 0 and 1) and VDD_SW (lanes 2 and 3), so
# it carries one power net, named VDD here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Metal1 rails and upright Metal5 straps, joined by via stacks where they
# cross. The straps are the block's supply pins. Each lies under one of the
# top's TopMetal1 straps, which join it along its whole length.
#
# Metal5 is a horizontal layer, and a Metal5 strap along a rail would leave
# every rail a separate piece, so pdngen builds the straps with the layer
# turned upright for this stage alone. The router still sees Metal5 as
# horizontal.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
$metal5 setDirection VERTICAL

set strap_width $::env(LANE_STRAP_WIDTH)
set strap_pitch $::env(LANE_STRAP_PITCH)
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]

define_pdn_grid -name lane -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer Metal5 -width $strap_width -pitch [expr {2 * $strap_pitch}] \
    -spacing [expr {$strap_pitch - $strap_width}] -offset [expr {$::env(LANE_STRAP_OFFSET) - $core_x}] \
    -nets {VDD VSS}
add_pdn_connect -grid lane -layers {Metal1 Metal5}
pdngen

$metal5 setDirection HORIZONTAL

write_db $::env(LEVEL_DIR)/pdn.odb
