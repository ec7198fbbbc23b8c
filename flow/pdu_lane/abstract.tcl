# ============================================================================
# abstract.tcl
# Port lane LEF and timing view for one corner
# ============================================================================

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_STAGE)
set views  $::env(LEVEL_DIR)/views
file mkdir $views

read_db $::env(LEVEL_DIR)/$source.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}

# The views are written without a driver on the inputs
set writing_views 1
if {$source eq "final"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

if {$source eq "final"} {
    read_spef $::env(LEVEL_DIR)/parasitics/$corner.spef
} else {
    # The placed lane has no clock tree yet, and its clk net alone would put
    # 0.52 pF on the top's tree and 2 ns of insertion into the view, which
    # the top then takes off every output arc. A tree is built in this
    # session only, so that arcs and insertion agree.
    clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
        -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
        -distance_between_buffers $::env(CTS_BUF_DISTANCE)
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The view carries no source latency of its own
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pdu_lane_$corner $views/pdu_lane_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/pdu_lane.lef
}
