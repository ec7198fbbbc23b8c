# ============================================================================
# detail.tcl
# Repair, detailed placement, revision ties and placed timing
# ============================================================================

set stage_input $::env(LEVEL_DIR)/global_place.odb
source $::env(FLOW_DIR)/load.tcl

estimate_parasitics -placement

# A partial blockage only guides global placement. The legalizer would
# treat it as a hard one and strand the cells already inside.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Fanout trees of sg13g2_buf_1 cost 0.6 to 0.9 ns a stage on wide selects,
# which setup repair then fails to undo, so design repair leaves them out.
set_dont_use [get_lib_cells */sg13g2_buf_1]
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Hold waits for the clock tree
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
detailed_placement

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------

# Each pair goes beside the gate that its used tie drives, the used tie
# next to the gate, and is fixed there. The gate is fixed and held as well,
# so that repair after the tree can neither move nor resize it away from the
# pair.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set revision_bits {}
foreach inst [$block getInsts] {
    if {[string match *revision_bits* [$inst getName]] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
        regsub {\.[^.]+$} [$inst getName] {} bit
        dict lappend revision_bits $bit $inst
    }
}

set revision_pairs {}
dict for {bit ties} $revision_bits {
    set used {}
    set unused {}
    foreach tie $ties {
        set loads {}
        foreach output [$tie getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
        }
        if {[llength $loads] == 1} {
            lappend used $tie [[lindex $loads 0] getInst]
        } elseif {[llength $loads] == 0} {
            lappend unused $tie
        }
    }
    if {[llength $used] != 2 || [llength $unused] != 1} {
        error "detail.tcl: $bit does not have one tie on one gate and one unloaded tie"
    }
    lassign $used used_tie gate
    $gate setPlacementStatus FIRM
    $gate setDoNotTouch 1
    lappend revision_pairs $bit $gate $used_tie $unused
}

# The ties are fixed before legalization, which then moves other cells
# out of their way. Left movable, a tie was moved 6.24 um off its gate in
# a trial. A pair goes west of its gate, else east, else in the row above
# or below, wherever it meets no other revision gate or pair: a trial with
# the revision gates side by side found both sides of one taken.
proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set taken {}
foreach {bit gate used_tie unused} $revision_pairs {
    set box [$gate getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# The row that holds the span from x0 to x1 at y, or NULL. The SRAMs cut
# rows into several pieces at one y.
proc row_at {block x0 x1 y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x0 && $x1 <= [$box xMax]} {
            return $row
        }
    }
    return NULL
}
foreach {bit gate used_tie unused} $revision_pairs {
    set box [$gate getBBox]
    set width [expr {[[$used_tie getMaster] getWidth] + [[$unused getMaster] getWidth]}]
    set height [$box getDY]
    set spot ""
    foreach {side shift} {west 0 east 0 west 1 east 1 west -1 east -1} {
        set x0 [expr {$side eq "west" ? [$box xMin] - $width : [$box xMax]}]
        set y0 [expr {[$box yMin] + $shift * $height}]
        set candidate [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
        set row [row_at $block $x0 [expr {$x0 + $width}] $y0]
        if {$row eq "NULL"} {
            continue
        }
        set clear 1
        foreach other $taken {
            if {[boxes_overlap $candidate $other]} {
                set clear 0
            }
        }
        if {$clear} {
            set spot [list $side $x0 $y0 [$row getOrient]]
            break
        }
    }
    if {$spot eq ""} {
        error "detail.tcl: no room beside [$gate getName] for the ties of $bit"
    }
    lassign $spot side x y orient
    set ties [expr {$side eq "west" ? [list $unused $used_tie] : [list $used_tie $unused]}]
    foreach tie $ties {
        $tie setOrient $orient
        $tie setLocation $x $y
        $tie setPlacementStatus FIRM
        set x [expr {$x + [[$tie getMaster] getWidth]}]
    }
    lassign $spot side x0 y0
    lappend taken [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
}

if {[llength $revision_pairs] > 0} {
    detailed_placement
    foreach {bit gate used_tie unused} $revision_pairs {
        set gate_box [$gate getBBox]
        set gaps {}
        foreach tie [list $used_tie $unused] {
            set box [$tie getBBox]
            set gap_x [expr {max(0, [$box xMin] - [$gate_box xMax], [$gate_box xMin] - [$box xMax])}]
            set gap_y [expr {max(0, [$box yMin] - [$gate_box yMax], [$gate_box yMin] - [$box yMax])}]
            set gap [expr {($gap_x + $gap_y) / double($dbu)}]
            if {$gap > 5.0} {
                error "detail.tcl: [$tie getName] is [format %.2f $gap] um from [$gate getName]"
            }
            lappend gaps [format %.2f $gap]
        }
        puts "revision $bit: gate [$gate getName], [[$used_tie getMaster] getName] [lindex $gaps 0] um and [[$unused getMaster] getName] [lindex $gaps 1] um from it"
    }
}

# ----------------------------------------------------------------------------
# Placement check
# ----------------------------------------------------------------------------

optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
report_wns -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
source $::env(FLOW_DIR)/spare_count.tcl

write_db $::env(LEVEL_DIR)/detail_place.odb
