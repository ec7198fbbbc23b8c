# ============================================================================
# check_placed.tcl
# Constraints, macros and supplies of a placed level
# ============================================================================

# Run by openroad on CHECK_INPUT in the mode SIGNOFF_MODE. Exits non-zero on
# an unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply.

set failures {}
set mode $::env(SIGNOFF_MODE)

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Any message while the constraints are read is a name that matched nothing
# or a command that failed.
sta::redirect_string_begin
set read_failed [catch {read_sdc $::env(SDC_FILE)} read_error]
set messages [sta::redirect_string_end]
if {$read_failed} {
    lappend failures "constraints: $read_error"
}
foreach line [split $messages "\n"] {
    if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
        lappend failures "constraints: $line"
    }
}

# A spare flop's clock pin is held by a tie, so it shows as an unclocked
# register and its inputs as unconstrained endpoints. Those pins of spares
# are counted and left out, and any other line of the report is a failure.
proc tied_spare {pin_name} {
    set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
    if {$inst eq "NULL" || ![string match spare_* [$inst getName]]} {
        return 0
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_report [string trim [sta::redirect_string_end]]
set heading ""
set spare_pins 0
set setup_misses 0
foreach line [split $setup_report "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^Warning: There (are|is) \d+ (unclocked register/latch pins?|unconstrained endpoints?)\.$} $line]} {
        set heading $line
        continue
    }
    if {$heading ne "" && [regexp {^\s+(\S+)$} $line -> pin_name] && [tied_spare $pin_name]} {
        incr spare_pins
        continue
    }
    incr setup_misses
    if {$setup_misses <= 5} {
        lappend failures "timing: [expr {$heading eq "" ? "" : "$heading "}][string trim $line]"
    }
}
if {$setup_misses > 5} {
    lappend failures "timing: [expr {$setup_misses - 5}] more lines of check_setup"
}

# Spare flops against the plan that the spare stage keeps in the database
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr spare_flops
    }
}
set plan [odb::dbStringProperty_find $block spare_plan]
set planned_flops 0
if {$plan eq "NULL"} {
    lappend failures "spares: no spare plan in the database"
} else {
    foreach {name master} [$plan getValue] {
        if {[string match sg13g2_sdf* $master]} {
            incr planned_flops
        }
    }
}
if {$spare_flops != $planned_flops} {
    lappend failures "spares: $spare_flops spare flops, $planned_flops planned"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every block is fixed, inside the core, clear of every other block, and an
# SRAM keeps R0 or MX so that its pins stay on Metal2.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name: status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name: outside the core"
    }
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name: orientation [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} {
            continue
        }
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            lappend failures "macro $name: overlaps [$other getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies $net
    }
}
if {[llength $supplies] == 0} {
    lappend failures "supply: no power or ground net"
}

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            incr open
            if {$open <= 5} {
                lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
            }
        }
    }
}
if {$open > 5} {
    lappend failures "supply: [expr {$open - 5}] more pins unconnected"
}

# Cells are not on their rails before legalization, so the grid itself is
# checked without them.
foreach net $supplies {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} grid_error]} {
        lappend failures "supply: [$net getName] grid not connected ($grid_error)"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
    puts "check $mode FAIL $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "check $mode: constraints, endpoints, [llength $macros] macros and [llength $supplies] supplies clean, $spare_flops spare flops of $planned_flops planned with tied clocks ($spare_pins pins left out)"
