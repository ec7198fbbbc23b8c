# ============================================================================
# cut_spacing.tcl
# Via cuts of two nets that layout extraction would read as one contact
# ============================================================================

# The kit's Magic GDS input reads a Via1 to Via4 cut grown by 5 nm and then
# closed by 105 nm, so that a via array becomes one contact area. Two cuts
# of different nets that face each other across 220 nm or less, which is the
# rule's minimum spacing and passes DRC, come out as one contact that joins
# both nets' Metal1 and Metal2. Route9's LVS short between _08965_ and
# _08987_ was two such cuts, 220 nm apart on pins B and C of one
# sg13g2_nor3_1, placed by the detailed route before the ECO.
set ::close_cut_gap 220
set ::close_cut_layers {Via1 Via2 Via3 Via4}

# Cut boxes of every routed net: a list of {layer net xmin ymin xmax ymax}
proc wire_cuts {block} {
    set cuts {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set name [$net getName]
        $decoder begin $wire
        set x 0
        set y 0
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
                continue
            }
            if {$op == $odb::dbWireDecoder_TECH_VIA} {
                set boxes [[$decoder getTechVia] getBoxes]
            } elseif {$op == $odb::dbWireDecoder_VIA} {
                set boxes [[$decoder getVia] getBoxes]
            } else {
                continue
            }
            foreach box $boxes {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ni $::close_cut_layers} {
                    continue
                }
                lappend cuts [list [$layer getName] $name \
                                  [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                  [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    return $cuts
}

# Pairs of cuts on one layer, of different nets, whose projections overlap
# on one axis and whose gap on the other is at most the closing distance.
# Returns a list of {layer net net x y} in microns.
proc close_cuts {block} {
    set dbu  [$block getDbUnitsPerMicron]
    set gap  [expr {$::close_cut_gap * $dbu / 1000}]
    set cell [expr {2 * $dbu}]
    set bins [dict create]
    foreach cut [wire_cuts $block] {
        lassign $cut layer net x0 y0 x1 y1
        dict lappend bins [list $layer [expr {$x0 / $cell}] [expr {$y0 / $cell}]] $cut
    }
    set pairs {}
    dict for {key members} $bins {
        lassign $key layer bx by
        set others {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set near [list $layer [expr {$bx + $dx}] [expr {$by + $dy}]]
                if {[dict exists $bins $near]} {
                    lappend others {*}[dict get $bins $near]
                }
            }
        }
        foreach a $members {
            lassign $a - net_a ax0 ay0 ax1 ay1
            foreach b $others {
                lassign $b - net_b bx0 by0 bx1 by1
                if {[string compare $net_a $net_b] >= 0} {
                    continue
                }
                set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
                set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
                if {($gap_y < 0 && $gap_x >= 0 && $gap_x <= $gap)
                    || ($gap_x < 0 && $gap_y >= 0 && $gap_y <= $gap)} {
                    lappend pairs [list $layer $net_a $net_b \
                                       [format %.3f [expr {double($ax0) / $dbu}]] \
                                       [format %.3f [expr {double($ay0) / $dbu}]]]
                }
            }
        }
    }
    return [lsort -unique $pairs]
}
