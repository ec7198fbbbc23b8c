# ============================================================================
# spares.tcl
# Spare cell groups, tied and spread by tile
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                   [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

proc box_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Macros, their hard halos and every placement region (the switched
# domain's at the top) take no spares
set macros {}
set lanes  {}
set halos  {}
set regions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [box_um [$inst getBBox]]
        if {[[$inst getMaster] getName] eq "pdu_lane"} {
            lappend lanes [box_um [$inst getBBox]]
        }
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
        lappend halos [box_um [$blockage getBBox]]
    }
}
foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
        lappend regions [box_um $boundary]
    }
}
set keep_outs [concat $macros $halos $regions]

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Each area is cut into tiles of about tile_size on a side, one group to a
# tile. A level without macros (the lane) is one area in three tiles across.
set tile_size 300.0
set areas {}
if {[llength $macros] == 0} {
    lappend areas [list core {*}$core_box 3 1]
} else {
    set lanes_east $core_x0
    foreach box $lanes {
        set lanes_east [expr {max($lanes_east, [lindex $box 2])}]
    }
    set halos_west $core_x1
    set halos_east $core_x0
    foreach box $halos {
        set halos_west [expr {min($halos_west, [lindex $box 0])}]
        set halos_east [expr {max($halos_east, [lindex $box 2])}]
    }
    lappend areas [list "arbiter column" $lanes_east $core_y0 $halos_west $core_y1]
    lappend areas [list "output column" $halos_east $core_y0 $core_x1 $core_y1]

    # Streets are the bands between the SRAM rows' halos. A gap under ten
    # rows high is not a street.
    set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
    set covered $core_y0
    set street 0
    foreach box [lsort -real -index 1 $halos] {
        lassign $box x0 y0 x1 y1
        if {$y0 - $covered >= 10 * $row_height} {
            incr street
            lappend areas [list "street $street" $halos_west $covered $halos_east $y0]
        }
        set covered [expr {max($covered, $y1)}]
    }
}

set tiles {}
foreach area $areas {
    lassign $area name x0 y0 x1 y1 across up
    if {$across eq ""} {
        set across [expr {max(1, round(($x1 - $x0) / $tile_size))}]
        set up     [expr {max(1, round(($y1 - $y0) / $tile_size))}]
    }
    set tile_width  [expr {($x1 - $x0) / $across}]
    set tile_height [expr {($y1 - $y0) / $up}]
    for {set j 0} {$j < $up} {incr j} {
        for {set i 0} {$i < $across} {incr i} {
            lappend tiles [list $name [expr {$x0 + ($i + 0.5) * $tile_width}] [expr {$y0 + ($j + 0.5) * $tile_height}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# Flop inputs, the clock pin included, go to tie-low and gate inputs to
# tie-high. Outputs and the diode stay open.
set contents {
    sdf   sg13g2_sdfrbpq_1     2
    nand  sg13g2_nand2_1       2
    nor   sg13g2_nor2_1        2
    inv   sg13g2_inv_1         2
    mux   sg13g2_mux2_1        1
    xor   sg13g2_xor2_1        1
    aoi   sg13g2_a21oi_1       1
    oai   sg13g2_o21ai_1       1
    buf   sg13g2_buf_8         1
    dly   sg13g2_dlygate4sd3_1 2
    diode sg13g2_antennanp     1
}
set tie_loads 8
set tie_masters {tielo sg13g2_tielo tiehi sg13g2_tiehi}
set tie_pins    {tielo L_LO tiehi L_HI}

# A tie of the group and kind with room for one more input. The tie's own
# output counts among the net's pins.
proc group_tie {prefix kind} {
    global block tie_loads tie_masters tie_pins group_ties group_cells
    set index 0
    if {[dict exists $group_ties $kind]} {
        set net [lindex [dict get $group_ties $kind] end]
        if {[llength [$net getITerms]] <= $tie_loads} {
            return $net
        }
        set index [llength [dict get $group_ties $kind]]
    }
    set name ${prefix}_$kind$index
    set master [[ord::get_db] findMaster [dict get $tie_masters $kind]]
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm [dict get $tie_pins $kind]] connect $net
    dict lappend group_ties $kind $net
    lappend group_cells $tie
    return $net
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set row_boxes {}
foreach row [$block getRows] {
    lappend row_boxes [list {*}[box_um [$row getBBox]] [$row getOrient]]
}

set plan {}
set tie_nets {}
set group 0
set plan_area 0.0
foreach tile $tiles {
    lassign $tile area x y
    set prefix [format spare_g%02d $group]
    set group_ties  {}
    set group_cells {}

    foreach {kind master_name count} $contents {
        set master [[ord::get_db] findMaster $master_name]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master ${prefix}_$kind$k]
            lappend group_cells $inst
            if {$kind eq "diode"} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set tie_kind [expr {$kind eq "sdf" ? "tielo" : "tiehi"}]
                    $iterm connect [group_tie $prefix $tie_kind]
                }
            }
        }
    }
    dict for {kind nets} $group_ties {
        lappend tie_nets {*}$nets
    }

    # Three rows clear of every keep-out, nearest the tile's centre, filled
    # widest cell first into the emptiest row
    set widths {}
    set group_width 0.0
    foreach inst $group_cells {
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        lappend widths [list $width $inst]
        set group_width [expr {$group_width + $width}]
        set plan_area [expr {$plan_area + $width * [[$inst getMaster] getHeight] / double($dbu)}]
    }
    set reach [expr {$group_width / 6.0 + 1.0}]
    set candidates {}
    foreach row $row_boxes {
        lassign $row x0 y0 x1 y1 orient
        if {$x0 <= $x - $reach && $x + $reach <= $x1 && ![overlaps [list [expr {$x - $reach}] $y0 [expr {$x + $reach}] $y1] $keep_outs]} {
            lappend candidates [list [expr {abs(($y0 + $y1) / 2 - $y)}] $y0 $orient]
        }
    }
    set candidates [lrange [lsort -real -index 0 $candidates] 0 2]
    if {[llength $candidates] < 3} {
        error "spares.tcl: no free rows for $prefix, $area, at ([format %.1f $x], [format %.1f $y])"
    }
    set used [lrepeat 3 0.0]
    set members [lrepeat 3 {}]
    foreach entry [lsort -real -decreasing -index 0 $widths] {
        set emptiest 0
        for {set r 1} {$r < 3} {incr r} {
            if {[lindex $used $r] < [lindex $used $emptiest]} {
                set emptiest $r
            }
        }
        lset used $emptiest [expr {[lindex $used $emptiest] + [lindex $entry 0]}]
        lset members $emptiest [concat [lindex $members $emptiest] [list [lindex $entry 1]]]
    }
    for {set r 0} {$r < 3} {incr r} {
        lassign [lindex $candidates $r] distance row_y orient
        set cursor [expr {$x - [lindex $used $r] / 2}]
        foreach inst [lindex $members $r] {
            $inst setOrient $orient
            $inst setLocation [expr {round($cursor * $dbu)}] [expr {round($row_y * $dbu)}]
            $inst setPlacementStatus PLACED
            set cursor [expr {$cursor + [[$inst getMaster] getWidth] / double($dbu)}]
        }
    }

    foreach inst $group_cells {
        lappend plan [$inst getName] [[$inst getMaster] getName]
    }
    puts [format "spare group %02d at (%.1f, %.1f) um, %s, %d cells" $group $x $y $area [llength $group_cells]]
    incr group
}

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------

set revision_ties {}
foreach inst [$block getInsts] {
    if {[string match *revision_bits* [$inst getName]] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
        lappend revision_ties [$inst getName]
    }
}

# The plan stays in the database for spare_count.tcl at later stages
odb::dbStringProperty_create $block spare_plan $plan
odb::dbStringProperty_create $block revision_ties $revision_ties

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# global_connect skips a held instance, so the spares are held only after
# it, and the revision ties, held since the floorplan, are let go for it
foreach name $revision_ties {
    [$block findInst $name] setDoNotTouch 0
}
global_connect

set unpowered {}
set supplies {}
foreach name [concat [dict keys $plan] $revision_ties] {
    foreach iterm [[$block findInst $name] getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unpowered $name/[[$iterm getMTerm] getName]
        } elseif {[lsearch $supplies [$net getName]] < 0} {
            lappend supplies [$net getName]
        }
    }
}
if {[llength $unpowered] > 0} {
    error "spares.tcl: [llength $unpowered] supply pins unconnected: [lrange $unpowered 0 9]"
}

# ----------------------------------------------------------------------------
# Dont-touch
# ----------------------------------------------------------------------------

# A held flop would stop the tree builder, so the flops stay free. A held
# net takes no new connection, so the tie nets are held last.
foreach {name master} $plan {
    if {![string match *_sdf* $name]} {
        [$block findInst $name] setDoNotTouch 1
    }
}
foreach name $revision_ties {
    [$block findInst $name] setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

puts [format "spare groups: %d, %d cells, %.1f um2, on %s" $group [expr {[llength $plan] / 2}] $plan_area [join [lsort $supplies] " and "]]
