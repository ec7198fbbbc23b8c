# ============================================================================
# cts.tcl
# Clock tree, timing repair and detailed placement
# ============================================================================

set stage_input $::env(LEVEL_DIR)/detail_place.odb
source $::env(FLOW_DIR)/load.tcl
if {[info exists ::env(WIRE_CAP_SCALE)]} {
    source $::env(FLOW_DIR)/wire_rc.tcl
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most CTS_CLUSTER_SIZE sinks and the trunk is buffered every
# CTS_BUF_DISTANCE um.
source $::env(FLOW_DIR)/macro_clocks.tcl
set detached [detach_macro_clocks]

# A level with CTS_TRUNK_STEP gets its trunk and region taps from the
# floorplan, and the builder works below the taps and the clock gates only
set clock_nets {}
if {[info exists ::env(CTS_TRUNK_STEP)]} {
    source $::env(FLOW_DIR)/clock_trunk.tcl
    set tap_nets [build_clock_trunk clk]
    set clock_nets [concat $tap_nets [gated_clock_nets] [[[[ord::get_db_block] findBTerm pclk] getNet] getName]]
    estimate_parasitics -placement
}

clock_tree_synthesis \
    {*}[expr {[llength $clock_nets] > 0 ? [list -clk_nets [join $clock_nets " "]] : {}}] \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -apply_ndr none

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival, which exists only now, so
# the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# A level may hang its clock gates anew on the built tree
if {[info exists ::env(CTS_GATE_SCRIPT)]} {
    source $::env(CTS_GATE_SCRIPT)
}

if {[info exists tap_nets]} {
    even_clock_regions $tap_nets
}
attach_macro_clocks $detached
split_clock_fanout 8
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
correct_macro_clocks $detached
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_wns -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

# The clock gates' enables meet the gate's early clock pin, so a slow slew
# there costs twice, in the wire and in the gate's setup time. Where a level
# sets REPAIR_MAX_TRANSITION, design repair holds every net to it, tighter
# than Liberty's limit. sg13g2_buf_1 is left out as detailed placement does.
set_dont_use [get_lib_cells */sg13g2_buf_1]

# A buffer whose input net has one load and is driven by another buffer,
# away from the clock network and the ports. remove_buffers with an empty
# list would take every buffer, the clock tree too, so an empty list
# removes nothing.
proc remove_buffer_chains {} {
    set block [ord::get_db_block]
    set victims {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clk* [$inst getName]]} {
            continue
        }
        set in  [[$inst findITerm A] getNet]
        set out [[$inst findITerm X] getNet]
        if {$in eq "NULL" || $out eq "NULL" || [$in getSigType] eq "CLOCK" || [$out getSigType] eq "CLOCK"} {
            continue
        }
        if {[llength [$in getBTerms]] > 0 || [llength [$out getBTerms]] > 0} {
            continue
        }
        set driver [$in getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]] || [string match clk* [$driver_inst getName]]} {
            continue
        }
        set loads 0
        foreach iterm [$in getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 1} {
            lappend victims [$inst getName]
        }
    }
    puts "remove_buffer_chains: [llength $victims] single-load buffers behind a buffer"
    if {[llength $victims] > 0} {
        remove_buffers {*}$victims
    }
}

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
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
# Setup repair strings single-load buffers behind one another on side
# paths (route8's tree stage: 232 such buffers, in chains of up to 23).
# With no route yet they are removed here and repair runs once more: on
# route8's tree-stage database that kept the worst slack at -0.624 ns
# and took TNS from -33.4 to -6.8 ns.
if {[info exists ::env(CTS_REMOVE_CHAINS)]} {
    remove_buffer_chains
    estimate_parasitics -placement
    report_wns -digits 3
    report_tns -digits 3
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
}
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

# The gated trees drift from their aim during repair and legalization: at
# the end of route13's tree stage the place FIFO's output entry arrived
# 0.46 ns after its reference and the progress table's late gate 0.41 ns,
# while the same correction run again on that database moved 43 of 103
# gates and left a median error of 0.035 ns. The pins are therefore
# corrected once more here, and hold is repaired again on the moved tree.
# A level without hung pins (the lane) skips it.
if {[llength $detached] > 0} {
    estimate_parasitics -placement
    correct_macro_clocks $detached
    detailed_placement
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    detailed_placement
}
# Setup repair, the removal of buffer chains and hold repair all follow
# design repair, and release 1.3's tree stage ended with 24 drivers over
# their capacitance limit, so design repair runs once more
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
report_clock_skew
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

source $::env(FLOW_DIR)/spare_count.tcl
write_db $::env(LEVEL_DIR)/cts.odb
