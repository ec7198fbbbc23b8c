# ============================================================================
# port_slacks.tcl
# Worst port slack per group, flat or through the model
# ============================================================================

set level  $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set side   $::env(VIEWS_SIDE)
set here   [file dirname [info script]]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The model is instantiated once in a wrapper with the level's own ports,
# which are read from the netlist's header
proc write_wrapper {netlist level wrapper} {
    set stream [open $netlist]
    set ports {}
    set declarations {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+)\s*;} $line -> direction range name]} {
            lappend ports $name
            lappend declarations "    $direction $range$name;"
        } elseif {[llength $ports] > 0 && ![regexp {^\s*$} $line]} {
            break
        }
    }
    close $stream
    if {[llength $ports] == 0} {
        error "port_slacks: no port declaration in $netlist"
    }
    set stream [open $wrapper w]
    puts $stream "module ${level}_wrapper ([join $ports {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "    $level block ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
    puts $stream "endmodule"
    close $stream
}

if {$side eq "model"} {
    foreach library $::env(VIEWS_LIBERTY) {
        read_liberty $library
    }
    read_liberty $::env(VIEWS_MODEL)
    set wrapper [file rootname $::env(VIEWS_RESULT)]_wrapper.v
    write_wrapper $::env(VIEWS_NETLIST) $level $wrapper
    read_verilog $wrapper
    link_design ${level}_wrapper
    source $here/port_budgets.sdc
    # The model's arcs carry the level's derates, so the chip leaves them
    # underated, as here
    set_timing_derate -early 1.0 -cell_delay [get_cells block]
    set_timing_derate -late  1.0 -cell_delay [get_cells block]
} elseif {$level eq "guthrie_pdu"} {
    # Both levels' netlists and parasitics, as make sta-timing reads them
    set ::env(STA_SDC) $here/port_budgets.sdc
    source $here/../sta/flat.tcl
} else {
    foreach library $::env(VIEWS_LIBERTY) {
        read_liberty $library
    }
    read_verilog $::env(VIEWS_NETLIST)
    link_design $level
    source $here/port_budgets.sdc
    read_spef $::env(VIEWS_SPEF)
}

# ----------------------------------------------------------------------------
# Slack per group and direction
# ----------------------------------------------------------------------------

# The worst path from a group's inputs or to its outputs. An input that
# starts no path (such as an unread address bit) is left out this way.
set stream [open $::env(VIEWS_RESULT) w]
foreach group $::env(VIEWS_GROUPS) {
    foreach {direction option} {input -from output -to} {
        set ports [get_ports -quiet -filter "direction == $direction" $group]
        if {[llength $ports] == 0} {
            continue
        }
        set slacks {}
        foreach bound {max min} {
            set worst inf
            foreach end [find_timing_paths $option $ports -path_delay $bound -group_path_count 1] {
                set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
            }
            lappend slacks $worst
        }
        puts $stream [format "%s %s %d %s %s" $group $direction [llength $ports] {*}$slacks]
    }
}
close $stream
puts "views port slacks $level $corner $side: [file tail $::env(VIEWS_RESULT)]"

# ----------------------------------------------------------------------------
# Slack per port and edge
# ----------------------------------------------------------------------------

# For fitting the model (VIEWS_CONDITION transitions): each data port's
# worst setup and hold slack with the port rising and falling, inf where no
# path starts or ends there. Each row is labelled with the input's
# transition (- for an output) and the clock ports' transition. At the
# first of VIEWS_CLOCK_TRANSITIONS (ns) the inputs are timed at each of
# VIEWS_TRANSITIONS (ns); at the others, at VIEWS_TRANSITION_REFERENCE only.
# The outputs are timed at the constraints' load at every clock transition.
proc port_slacks {stream port label {clock ""}} {
    set direction [get_property $port direction]
    set option [expr {$direction eq "input" ? "from" : "to"}]
    set capture [expr {$clock eq "" ? {} : [list -to [get_clocks $clock]]}]
    set slacks {}
    foreach bound {max min} {
        foreach edge {rise fall} {
            set worst inf
            foreach end [find_timing_paths -${edge}_$option $port {*}$capture -path_delay $bound -group_path_count 1] {
                set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
            }
            lappend slacks $worst
        }
    }
    set name [get_full_name $port]
    if {$clock ne ""} {
        append name @$clock
    }
    puts $stream [format "%s %s %s %s %s %s %s" $name $direction $label {*}$slacks]
}

if {[info exists ::env(VIEWS_ARCS)]} {
    if {$::env(VIEWS_CONDITION) ne "transitions"} {
        error "port_slacks: slack per port is taken without drivers, in condition transitions"
    }
    set data_inputs [all_inputs -no_clocks]
    set clock_inputs {}
    foreach port [all_inputs] {
        if {[lsearch -exact $data_inputs $port] < 0} {
            lappend clock_inputs $port
        }
    }
    if {[llength $clock_inputs] == 0} {
        error "port_slacks: no clock port"
    }
    set reference $::env(VIEWS_TRANSITION_REFERENCE)
    if {$reference ni $::env(VIEWS_TRANSITIONS)} {
        error "port_slacks: reference transition $reference is not one of VIEWS_TRANSITIONS"
    }
    set stream [open $::env(VIEWS_ARCS) w]
    set first 1
    foreach clock_transition $::env(VIEWS_CLOCK_TRANSITIONS) {
        set_input_transition $clock_transition $clock_inputs
        foreach port [all_outputs] {
            port_slacks $stream $port -:$clock_transition
        }
        foreach transition [expr {$first ? $::env(VIEWS_TRANSITIONS) : $reference}] {
            set_input_transition $transition $data_inputs
            foreach port $data_inputs {
                port_slacks $stream $port $transition:$clock_transition
            }
            # Rows by capture clock for the inputs named in VIEWS_CLOCKED_INPUTS,
            # whose model arcs go to more than one clock
            foreach name [expr {[info exists ::env(VIEWS_CLOCKED_INPUTS)] ? $::env(VIEWS_CLOCKED_INPUTS) : {}}] {
                foreach clock [lmap item [all_clocks] {get_full_name $item}] {
                    port_slacks $stream [get_ports $name] $transition:$clock_transition $clock
                }
            }
        }
        set first 0
    }
    close $stream
    puts "views arc slacks $level $corner $side: [file tail $::env(VIEWS_ARCS)]"
}
