# ============================================================================
# utilization.tcl
# Core utilization over both levels
# ============================================================================

# The outline is sized for 56%, which holds to the precision it is stated
# in, from 55.5% to 56.5%. A lower figure means a larger die than the cost
# allows, so the band applies both ways.
set target 0.56
set band   0.005

# Cells with signal pins and taps count, as in the sign-off placement
# figure. Fill and decap cells do not. Spare cells (spare_g*) and the
# revision byte's ties have signal pins, so they count, and their share is
# given apart: {area spare_area spares revision_area revision_ties}.
proc cell_area {block} {
    set area 0.0
    set spare_area 0.0
    set spares 0
    set revision_area 0.0
    set revision_ties 0
    set units [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set counted [expr {[$master getType] eq "CORE_WELLTAP"}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set counted 1
            }
        }
        if {!$counted} {
            continue
        }
        set cell [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
        set area [expr {$area + $cell}]
        if {[string match spare_g* [$inst getName]]} {
            set spare_area [expr {$spare_area + $cell}]
            incr spares
        } elseif {[string match *revision_bits*.u_bit.u_* [$inst getName]]} {
            set revision_area [expr {$revision_area + $cell}]
            incr revision_ties
        }
    }
    return [list $area $spare_area $spares $revision_area $revision_ties]
}

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(STA_LANE_DATABASE)
set lane_block [[$lane_db getChip] getBlock]
if {[$lane_block getName] ne "pdu_lane"} {
    puts "sta utilization: FAIL, $::env(STA_LANE_DATABASE) holds [$lane_block getName], not pdu_lane"
    exit 1
}
lassign [cell_area $lane_block] lane_cells lane_spare_area lane_spares

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

read_db $::env(STA_TOP_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
if {[$block getName] ne "guthrie_pdu"} {
    puts "sta utilization: FAIL, $::env(STA_TOP_DATABASE) holds [$block getName], not guthrie_pdu"
    exit 1
}

set lanes 0
set srams 0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "pdu_lane"} {
        incr lanes
    } elseif {[string match RM_IHPSG13_* [$master getName]]} {
        incr srams
        set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    }
}
lassign [cell_area $block] top_cells top_spare_area top_spares revision_area revision_ties

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($units * $units)}]
set used [expr {$top_cells + $sram_area + $lanes * $lane_cells}]
set utilization [expr {$used / $core_area}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "sta utilization top cells      %10.0f um2" $top_cells]
puts [format "sta utilization SRAMs          %10.0f um2 (%d macros)" $sram_area $srams]
puts [format "sta utilization lane cells     %10.0f um2 (%d lanes of %.0f um2)" \
    [expr {$lanes * $lane_cells}] $lanes $lane_cells]
puts [format "sta utilization spare cells    %10.0f um2 (%d at the top, %d in each lane, counted above)" \
    [expr {$top_spare_area + $lanes * $lane_spare_area}] $top_spares $lane_spares]
puts [format "sta utilization revision ties  %10.0f um2 (%d, counted above)" $revision_area $revision_ties]
puts [format "sta utilization core           %10.0f um2 (%.2f x %.2f um)" \
    $core_area [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}]]
puts [format "sta utilization %.2f%% (target %.1f%% to %.1f%%)" [expr {100 * $utilization}] \
    [expr {100 * ($target - $band)}] [expr {100 * ($target + $band)}]]

set failures {}
if {$lanes != 4} {
    lappend failures "$lanes instances of pdu_lane, not 4"
}
if {$srams != 12} {
    lappend failures "$srams SRAM macros, not 12"
}
if {abs($utilization - $target) > $band} {
    lappend failures [format "%.2f%% outside %.1f%% to %.1f%%" [expr {100 * $utilization}] \
                          [expr {100 * ($target - $band)}] [expr {100 * ($target + $band)}]]
}
if {[llength $failures] > 0} {
    puts "sta utilization: FAIL, [join $failures {, }]"
    exit 1
}
puts "sta utilization: within the target"
