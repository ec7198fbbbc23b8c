# ============================================================================
# pdn.tcl
# Port lane power grid up to Metal5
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

# Metal1 rails, Metal4 straps across them and Metal5 straps on top. The
# Metal5 straps are the block's supply pins, which the top's TopMetal1
# straps cross and join.
define_pdn_grid -name lane -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer Metal4 -width 1.80 -pitch 50.0 -offset 12.0
add_pdn_stripe -grid lane -layer Metal5 -width 3.00 -pitch 30.0 -offset 8.0
add_pdn_connect -grid lane -layers {Metal1 Metal4}
add_pdn_connect -grid lane -layers {Metal4 Metal5}
pdngen

write_db $::env(LEVEL_DIR)/pdn.odb
