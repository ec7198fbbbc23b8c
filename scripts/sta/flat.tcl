# ============================================================================
# flat.tcl
# Netlists and parasitics of one or both levels
# ============================================================================

set corners [dict keys $::env(STA_LIBERTY)]

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

dict for {corner libraries} $::env(STA_LIBERTY) {
    foreach library $libraries {
        read_liberty $library
    }
}

# With STA_LEVEL set, that level is read alone, and the top takes the lanes
# from the timing models in its libraries.
if {[info exists ::env(STA_LEVEL)]} {
    set level $::env(STA_LEVEL)
    read_verilog $::env(STA_NETLIST)
    link_design $level
    set spef  $::env(STA_SPEF)
    set lanes {}
    set models 0
    foreach lane [get_cells -quiet -filter "ref_name == pdu_lane" *] {
        if {[get_lib_cells -quiet -of_objects $lane] ne ""} {
            incr models
        }
    }
    if {$level eq "guthrie_pdu" && $models != 4} {
        error "flat: $models instances of pdu_lane linked to the lane's timing model, not 4"
    }
} else {
    set level guthrie_pdu
    read_verilog $::env(STA_LANE_NETLIST)
    read_verilog $::env(STA_TOP_NETLIST)
    link_design $level
    set spef  $::env(STA_TOP_SPEF)
    set lanes [get_cells -filter "ref_name == pdu_lane" *]
    if {[llength $lanes] != 4} {
        error "flat: [llength $lanes] instances of pdu_lane in the top's netlist, not 4"
    }
    foreach lane $lanes {
        if {![get_property $lane is_hierarchical]} {
            error "flat: [get_full_name $lane] is not linked to the lane's netlist"
        }
    }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# A level has its tree once no register or SRAM clock pin hangs on a port's
# own net. The SDC propagates the clocks only then.
set clock_sinks {}
foreach pin [all_registers -clock_pins] {
    dict set clock_sinks [get_full_name $pin] 1
}
set srams [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
foreach sram $srams {
    foreach pin [get_pins -quiet [get_full_name $sram]/*_CLK] {
        dict set clock_sinks [get_full_name $pin] 1
    }
}

set untreed {}
foreach port [get_ports -quiet -filter "direction == input" *] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} {
        continue
    }
    set direct 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        if {[dict exists $clock_sinks [get_full_name [$pins next]]]} {
            incr direct
        }
    }
    $pins finish
    if {$direct > 0} {
        lappend untreed [get_full_name $port] $direct
    }
}
set ::clock_tree_built [expr {[llength $untreed] == 0}]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC goes ahead of the parasitics, because a port load set after a
# SPEF is not timed until the SPEF is read again. With trees, the register
# that the port budgets refer to is then picked without wire delays.
#
# The scenes below take the parasitics, and a port's load that the SDC set
# is then left out of the net's load (flat timing of route10 timed the top's
# outputs with no load). The SDC's set_load calls are recorded here and made
# again once the scenes are defined.
set ::flat_loads {}
rename set_load flat_set_load
proc set_load {args} {
    lappend ::flat_loads $args
    flat_set_load {*}$args
}
source $::env(STA_SDC)
rename set_load {}
rename flat_set_load set_load

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The top's SPEF divides with '|' and writes a flattened clamp name such as
# u_clamp2/_191_ with a bare '/', which the Verilog escapes (u_clamp2\/_191_).
# The reader finds such names only while the netlist keeps its own '/'
# divider, so the divider is left alone and read_spef translates the SPEF's.
proc read_parasitics {corner file args} {
    if {![file exists $file]} {
        error "flat: no parasitics $file"
    }
    read_spef -name $corner {*}$args $file
}

# Each corner's parasitics hold the level's SPEF and, when flat, the lane's
# SPEF once under every lane instance. A second read without -name would
# replace the first, so the set is named and given to the scene afterwards.
foreach corner $corners {
    read_parasitics $corner [dict get $spef $corner]
    foreach lane $lanes {
        read_parasitics $corner [dict get $::env(STA_LANE_SPEF) $corner] -path [get_full_name $lane]
    }
    define_scene $corner -liberty [dict get $::env(STA_LIBERTY) $corner] -spef $corner
}
foreach call $::flat_loads {
    set_load {*}$call
}

# Every driver that has a load must be annotated at every corner. Unused
# SRAM outputs and inputs drive no net and are left out. The report counts
# a driver as annotated when the command scene holds its parasitics, even
# if the named set does not, so each corner reports as the command scene.
# A listed name that is not found again fails, since its loads are unknown.
set command_scene [sta::cmd_scene]
foreach corner $corners {
    sta::set_cmd_scene [sta::find_scene $corner]
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set listing [sta::redirect_string_end]
    set missing {}
    set unknown {}
    foreach line [split $listing \n] {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_nets -quiet $name]
        }
        if {$pin eq ""} {
            lappend unknown $name
            continue
        }
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            if {[[$connected next] is_load]} {
                lappend missing $name
                break
            }
        }
        $connected finish
    }
    if {[llength $missing] > 0} {
        error "flat: [llength $missing] driven nets have no parasitics at $corner, such as [lrange $missing 0 2]"
    }
    if {[llength $unknown] > 0} {
        error "flat: [llength $unknown] unannotated drivers at $corner are not found in the netlist, such as [lrange $unknown 0 2]"
    }
}
sta::set_cmd_scene [sta::find_scene $command_scene]
