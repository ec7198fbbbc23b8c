# ============================================================================
# abstract.tcl
# Port lane LEF and timing view for one corner
# ============================================================================

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set views  $::env(LEVEL_DIR)/views
file mkdir $views

read_db $::env(LEVEL_DIR)/detail_place.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}

# The views are written without a driver on the inputs
set writing_views 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The placed lane has no clock tree yet, and its clk net alone would put
# 0.52 pF on the top's tree and 2 ns of insertion into the view, which the
# top then takes off every output arc. A tree is built in this session only,
# so that arcs and insertion agree. Fanout stays within the kit's limit of 8.
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# The view carries no source latency of its own
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pdu_lane_$corner $views/pdu_lane_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/pdu_lane.lef
}
