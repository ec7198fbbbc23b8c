# ============================================================================
# scan.tcl
# Scan flop replacement, ahead of the power grid
# ============================================================================

set stage_input $::env(LEVEL_DIR)/floorplan.odb
source $::env(FLOW_DIR)/load.tcl

# IHP's scan_replace crashes once the grid is built, so it runs here. The
# chains are stitched by location after global placement.
scan_replace

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set plain_flops [get_cells -quiet -filter "ref_name =~ sg13g2_df*"]
if {[llength $plain_flops] > 0} {
    error "scan.tcl: [llength $plain_flops] flops left without scan"
}
puts "scan flops: [llength [get_cells -filter {ref_name =~ sg13g2_sdf*}]]"

write_db $::env(LEVEL_DIR)/scan.odb
