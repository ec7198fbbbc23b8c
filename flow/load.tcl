# ============================================================================
# load.tcl
# Libraries, design and constraints for one stage
# ============================================================================

# Each stage sets stage_input (a netlist or a database) before sourcing
set level_dir $::env(LEVEL_DIR)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[file extension $stage_input] eq ".v"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_verilog $stage_input
    link_design $::env(DESIGN_NAME)
} else {
    read_db $stage_input
}

read_sdc $::env(SDC_FILE)

# The flow leaves the test controls free, so the scan enable gets its buffer
# tree and the shift paths their hold repair. Sign-off holds them per mode.
if {![info exists keep_test_controls]} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
