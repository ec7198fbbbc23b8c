# ============================================================================
# port_budgets.sdc
# Level constraints with port budgets from the clock ports
# ============================================================================

# The timing model holds no register for the constraints' reference pin, so
# the model check counts the budgets from the clock ports' edges on both
# sides: the clocks are ideal while the constraints are read and propagated
# after them.
set ::clock_tree_built 0
set condition budgets
if {[info exists ::env(VIEWS_CONDITION)]} {
    set condition $::env(VIEWS_CONDITION)
}
if {$condition ni {budgets loaded transitions}} {
    error "port_budgets: unknown condition $condition"
}

# The model is fitted with no driver on any input, as it is written: the
# chip drives the block's ports with its own cells. The inputs, the clock
# ports among them, are then given their transitions one by one.
if {$condition eq "transitions"} {
    rename set_driving_cell views_set_driving_cell
    proc set_driving_cell {args} {}
}
source $::env(VIEWS_SDC)
if {$condition eq "transitions"} {
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
}
set_propagated_clock [all_clocks]

# The check times the model at the constraints' drivers and loads, and
# away from them: every data input driven by the kit's smallest buffer and
# every output loaded with 0.1 pF
if {$condition eq "loaded"} {
    set_driving_cell -lib_cell sg13g2_buf_1 -pin X [all_inputs -no_clocks]
    set_load 0.1 [all_outputs]
}
