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

# The model is fitted with no driver on the data inputs, which are then
# given their transitions one by one. The clock ports keep theirs, which
# the clock's arrival at every register holds.
set ::views_drivers {}
if {$condition eq "transitions"} {
    rename set_driving_cell views_set_driving_cell
    proc set_driving_cell {args} {
        lappend ::views_drivers $args
    }
}
source $::env(VIEWS_SDC)
if {$condition eq "transitions"} {
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
    set data_ports {}
    foreach port [all_inputs -no_clocks] {
        dict set data_ports [get_full_name $port] 1
    }
    foreach call $::views_drivers {
        set driven {}
        foreach port [lindex $call end] {
            if {![dict exists $data_ports [get_full_name $port]]} {
                lappend driven $port
            }
        }
        if {[llength $driven] > 0} {
            set_driving_cell {*}[lrange $call 0 end-1] $driven
        }
    }
}
set_propagated_clock [all_clocks]

# The check times the model at the constraints' drivers and loads, and
# away from them: every data input driven by the kit's smallest buffer and
# every output loaded with 0.1 pF
if {$condition eq "loaded"} {
    set_driving_cell -lib_cell sg13g2_buf_1 -pin X [all_inputs -no_clocks]
    set_load 0.1 [all_outputs]
}
