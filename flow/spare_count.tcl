# ============================================================================
# spare_count.tcl
# Spare cells and revision ties against the plan
# ============================================================================

set block [ord::get_db_block]
set spare_plan [odb::dbStringProperty_find $block spare_plan]
set revision_plan [odb::dbStringProperty_find $block revision_ties]
if {$spare_plan eq "NULL" || $revision_plan eq "NULL"} {
    error "spare_count.tcl: no spare plan in [$block getName]"
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set spare_groups {}
set spare_cells 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d\d)_} [$inst getName] -> group]} {
        dict set spare_groups $group 1
        incr spare_cells
    }
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# A planned cell that repair removed or resized is reported as lost
set lost {}
foreach {name master} [$spare_plan getValue] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend lost $name
    } elseif {[[$inst getMaster] getName] ne $master} {
        lappend lost "$name ([[$inst getMaster] getName])"
    }
}
set revision_count 0
foreach name [$revision_plan getValue] {
    if {[$block findInst $name] eq "NULL"} {
        lappend lost $name
    } else {
        incr revision_count
    }
}

puts "spares: [$block getName] [dict size $spare_groups] groups, $spare_cells cells, $revision_count revision ties"
if {[llength $lost] > 0} {
    error "spare_count.tcl: [llength $lost] planned cells lost: [lrange $lost 0 9]"
}
