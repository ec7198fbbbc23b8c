# ============================================================================
# patch_timing.tcl
# Worst slack through the patch's cells in one mode
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(LEVEL_DIR)/route.odb
set keep_test_controls 1
source $::env(FLOW_DIR)/load.tcl

set level_dir $::env(LEVEL_DIR)
set block     [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/patch_parasitics/$corner.spef
}

# ----------------------------------------------------------------------------
# Pins of the new cells
# ----------------------------------------------------------------------------

set stream [open $level_dir/patch_cells.txt]
set pins {}
while {[gets $stream name] >= 0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch_timing.tcl: no cell $name"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
            if {$pin ne "NULL" && $pin ne ""} {
                lappend pins $pin
            }
        }
    }
}
close $stream
if {[llength $pins] == 0} {
    error "patch_timing.tcl: no pin of the patch found"
}

# ----------------------------------------------------------------------------
# Worst paths through them
# ----------------------------------------------------------------------------

set figures {}
foreach {corner check} {slow max fast max slow min fast min} {
    set paths [find_timing_paths -through $pins -path_delay $check -scenes $corner \
                   -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        lappend figures none
        continue
    }
    set path [lindex $paths 0]
    lappend figures [format %.3f [sta::time_sta_ui [$path slack]]]
    puts "patch timing path $::env(SIGNOFF_MODE) $corner $check [get_full_name [$path pin]] [format %.3f [sta::time_sta_ui [$path slack]]]"
}
puts "patch timing $::env(SIGNOFF_MODE) [llength $pins] pins setup slow [lindex $figures 0] fast [lindex $figures 1] hold slow [lindex $figures 2] fast [lindex $figures 3]"
