# ============================================================================
# check_floorplan.tcl
# Placed top level against the floorplan and scan targets
# ============================================================================

# Run by openroad on CHECK_INPUT (the top after global placement or later),
# with LANE_DB the placed lane for its cell area. Exits non-zero on a miss.

set failures {}
proc miss {text} {
    lappend ::failures $text
}

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_INPUT)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization_max 0.56
set aspect          1.5
set aspect_margin   0.02
set halo            40.0
set street_min      100.0
set chain_max       600
set strip_width     20.0
set lane_column     520.0

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - $aspect) > $aspect_margin * $aspect} {
    miss [format "outline: core %.2f x %.2f um is %.3f:1, not 3:2" $core_width $core_height $ratio]
}

# The lanes count by their own cells, as the plan's 56% counts all cells
# and macros over the core.
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(LANE_DB)
set lane_cells 0.0
foreach inst [[[$lane_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set lane_cells [expr {$lane_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set cells 0.0
set srams 0.0
set lanes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "pdu_lane"} {
        incr lanes
    } elseif {[$master isBlock]} {
        set srams [expr {$srams + $area}]
    } else {
        set cells [expr {$cells + $area}]
    }
}
set utilization [expr {($cells + $srams + $lanes * $lane_cells) / ($core_width * $core_height)}]
puts [format "check utilization %.3f (top cells %.0f, SRAMs %.0f, %d lanes of %.0f um2)" \
    $utilization $cells $srams $lanes $lane_cells]
if {$utilization > $utilization_max} {
    miss [format "utilization: %.3f over %.2f" $utilization $utilization_max]
}

# ----------------------------------------------------------------------------
# SRAMs: orientation, streets and keep-outs
# ----------------------------------------------------------------------------

# R0 has its pins on the bottom edge and MX on the top. The pin edge must
# face a street and the back edge another row or the core's edge.
set sram_insts {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend sram_insts $inst
    }
}
if {[llength $sram_insts] != 12} {
    miss "srams: [llength $sram_insts] placed, not 12"
}

proc clearance {inst side} {
    global sram_insts core
    set box [$inst getBBox]
    set gap [expr {$side eq "below" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
    foreach other $sram_insts {
        set o [$other getBBox]
        if {$other eq $inst || [$o xMax] <= [$box xMin] || [$o xMin] >= [$box xMax]} {
            continue
        }
        if {$side eq "below" && [$o yMax] <= [$box yMin]} {
            set gap [expr {min($gap, [$box yMin] - [$o yMax])}]
        }
        if {$side eq "above" && [$o yMin] >= [$box yMax]} {
            set gap [expr {min($gap, [$o yMin] - [$box yMax])}]
        }
    }
    return [um $gap]
}

foreach inst $sram_insts {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        miss "sram $name: orientation $orient"
        continue
    }
    set pin_side  [expr {$orient eq "R0" ? "below" : "above"}]
    set back_side [expr {$orient eq "R0" ? "above" : "below"}]
    if {[clearance $inst $pin_side] < $street_min} {
        miss [format "sram %s: pins face %.1f um, not a street" $name [clearance $inst $pin_side]]
    }
    if {[clearance $inst $back_side] > $halo + 5.0} {
        miss [format "sram %s: back edge %.1f um from the next row" $name [clearance $inst $back_side]]
    }
}

# A hard blockage covers each SRAM and its halo, and no cell sits there. A
# global placement is legalized first, in this session only, because its
# cells still overlap the blockages' edges until then.
# The partial blockage over the lane gap goes first, as in the flow, since
# the legalizer would treat it as a hard one.
if {[catch {check_placement} placement_error]} {
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
            odb::dbBlockage_destroy $blockage
        }
    }
    detailed_placement
}
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend blockages [$blockage getBBox]
    }
}
foreach inst $sram_insts {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - round($halo * $dbu), [$core xMin])}]
    set y0 [expr {max([$box yMin] - round($halo * $dbu), [$core yMin])}]
    set x1 [expr {min([$box xMax] + round($halo * $dbu), [$core xMax])}]
    set y1 [expr {min([$box yMax] + round($halo * $dbu), [$core yMax])}]
    set covered 0
    foreach b $blockages {
        if {[$b xMin] <= $x0 && [$b yMin] <= $y0 && [$b xMax] >= $x1 && [$b yMax] >= $y1} {
            set covered 1
        }
    }
    if {!$covered} {
        miss "keep-out: no 40 um blockage round [$inst getName]"
    }
    set halo_box([$inst getName]) [list $x0 $y0 $x1 $y1]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach {sram keep} [array get halo_box] {
        lassign $keep x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            if {$intruders <= 3} {
                miss "keep-out: [$inst getName] inside the halo of $sram"
            }
        }
    }
}
puts "check srams: [llength $sram_insts] placed, $intruders cells in their halos"

# ----------------------------------------------------------------------------
# Lanes and clamps
# ----------------------------------------------------------------------------

# Lanes 0 to 3 run north to south in the lane column, with 2 and 3 on VDD_SW
set previous ""
foreach lane {0 1 2 3} {
    set inst [$block findInst u_lane$lane]
    if {$inst eq "NULL"} {
        miss "lane $lane: u_lane$lane missing"
        continue
    }
    set box [$inst getBBox]
    if {[um [expr {[$box xMax] - [$core xMin]}]] > $lane_column} {
        miss "lane $lane: beyond the lane column"
    }
    if {$previous ne "" && [$box yMax] > [$previous yMin]} {
        miss "lane $lane: not south of lane [expr {$lane - 1}]"
    }
    set previous $box
    set supply [[[$inst findITerm VDD] getNet] getName]
    if {$supply ne [expr {$lane < 2 ? "VDD" : "VDD_SW"}]} {
        miss "lane $lane: on $supply"
    }
}

# The lane's receive pins on its west edge, all others on its east edge
set master [[ord::get_db] findMaster pdu_lane]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$mterm getBBox]
    set west [expr {[$box xMin] == 0}]
    set east [expr {[$box xMax] == [$master getWidth]}]
    if {[string match rx_* [$mterm getName]] ? !$west : !$east} {
        miss "lane pin [$mterm getName]: on the wrong edge"
    }
}

# Receive clamps of lanes 2 and 3 in the always-on strip. Buffers that
# placement and repair add on the clamp's output to the pin are left out:
# they are on the always-on supply wherever they stand, and only the gates
# must sit beside the pin.
set clamps 0
foreach inst [$block getInsts] {
    if {![string match *ready_clamp* [$inst getName]]} {
        continue
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    incr clamps
    set box [$inst getBBox]
    if {[um [expr {[$box xMax] - [$core xMin]}]] > $strip_width} {
        miss "clamp [$inst getName]: outside the always-on strip"
    }
}
if {$clamps == 0} {
    miss "clamps: no receive clamp cells found"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set sides {
    tcp_*       west
    dma_*       east
    apb_*       north
    pclk        north
    presetn     north
    pm_*        south
    scan_*      south
    test_mode   south
    clk         south
    rst_n       south
}
set half [expr {([$die yMin] + [$die yMax]) / 2}]
set signal_pins 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set pin [lindex [$term getBPins] 0]
    set box [$pin getBBox]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
        miss "pin $name: on [$layer getName], above Metal5"
    }
    set side ""
    if {[$box xMin] == [$die xMin]} { set side west }
    if {[$box xMax] == [$die xMax]} { set side east }
    if {[$box yMin] == [$die yMin]} { set side south }
    if {[$box yMax] == [$die yMax]} { set side north }
    set wanted ""
    foreach {pattern edge} $sides {
        if {$wanted eq "" && [string match $pattern $name]} {
            set wanted $edge
        }
    }
    if {$wanted eq ""} {
        miss "pin $name: no interface side listed"
    } elseif {$side ne $wanted} {
        miss "pin $name: on the $side edge, not $wanted"
    }
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match {tcp_rx[23]_*} $name] && $centre > $half} {
        miss "pin $name: not on the west edge's southern half"
    }
    if {[string match {tcp_rx[01]_*} $name] && $centre < $half} {
        miss "pin $name: not on the west edge's northern half"
    }
}

# Supply taps: 30 x 30 um TopMetal2 pins centred 15 um inside the die edge
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set taps [list \
    north VSS    [expr {0.125 * $die_width}]  north VDD [expr {0.3125 * $die_width}] \
    north VSS    [expr {0.5 * $die_width}]    north VDD [expr {0.6875 * $die_width}] \
    north VSS    [expr {0.875 * $die_width}]  south VDD_SW 60.0 south VDD_SW 180.0 \
    south VDD_SW 300.0 south VDD_SW 420.0 south VSS 240.0 \
    south VSS    [expr {0.5 * $die_width}]    south VSS [expr {0.875 * $die_width}] \
    south VDD    [expr {0.3125 * $die_width}] south VDD [expr {0.6875 * $die_width}]]
foreach {edge net x} $taps {
    set y [expr {$edge eq "south" ? 15.0 : [um [expr {[$die yMax] - [$die yMin]}]] - 15.0}]
    set found 0
    set term [$block findBTerm $net]
    if {$term ne "NULL"} {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal2"
                    && abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $x) < 0.5
                    && abs([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $y) < 0.5
                    && abs([um [$box getDX]] - 30.0) < 0.01 && abs([um [$box getDY]] - 30.0) < 0.01} {
                    set found 1
                }
            }
        }
    }
    if {!$found} {
        miss [format "tap: no %s pin at x %.2f on the %s edge" $net $x $edge]
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set metal1 [[$tech findLayer Metal1] getRoutingLevel]
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $metal5 || [$block getMinRoutingLayer] < $metal1} {
    miss "routing: signal layers [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not within Metal1 to Metal5"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Every flop but a spare is a scan flop. Each chain is traced from its
# scan_in pin through SCD and Q to its scan_out pin, and holds one clock's
# flops, at most 600 of them.
set plain 0
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_df* $cell]} {
        incr plain
    }
    if {[string match sg13g2_sdf* $cell]} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            lappend scan_flops $inst
        }
    }
}
if {$plain > 0} {
    miss "scan: $plain flops without scan"
}
if {[llength $scan_flops] == 0} {
    miss "scan: no scan flops"
}

# Spare flops stay off the chains and are counted against the plan that
# the spare stage keeps in the database
set plan [odb::dbStringProperty_find $block spare_plan]
set planned_flops 0
set planned_groups {}
if {$plan eq "NULL"} {
    miss "spares: no spare plan in the database"
} else {
    foreach {name master} [$plan getValue] {
        regexp {^spare_g(\d+)_} $name -> group
        dict set planned_groups $group 1
        if {[string match sg13g2_sdf* $master]} {
            incr planned_flops
        }
    }
}
puts "check spares: $spare_flops spare flops in [dict size $planned_groups] planned groups, $planned_flops planned"
if {$spare_flops != $planned_flops} {
    miss "spares: $spare_flops spare flops, $planned_flops planned"
}

foreach clock {clk pclk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set clock_of([[sta::sta_to_db_inst $cell] getName]) $clock
    }
}

# The next stage of a chain seen from a net: an SCD pin or the scan_out
# pin, found through any buffers that repair put on the way.
proc chain_next {net chain} {
    set frontier [list $net]
    for {set depth 0} {$depth < 24 && [llength $frontier] > 0} {incr depth} {
        set following {}
        foreach current $frontier {
            foreach term [$current getBTerms] {
                if {[$term getName] eq "scan_out\[$chain\]"} {
                    return [list port $term]
                }
            }
            foreach iterm [$current getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return [list flop [$iterm getInst]]
                }
            }
            foreach iterm [$current getITerms] {
                set cell [[[$iterm getInst] getMaster] getName]
                if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $cell]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend following [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $following
    }
    return {}
}

set chained 0
dict for {clock chains} $::env(SCAN_CHAINS) {
    foreach chain $chains {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set clocks {}
        set last ""
        set reaches 0
        while {$length <= $chain_max} {
            lassign [chain_next $net $chain] kind object
            if {$kind eq "port"} {
                set reaches 1
                break
            }
            if {$kind ne "flop"} {
                break
            }
            incr length
            if {[string match spare_* [$object getName]]} {
                miss "scan chain $chain: holds the spare [$object getName]"
            }
            if {[info exists clock_of([$object getName])]} {
                lappend clocks $clock_of([$object getName])
            } else {
                lappend clocks none
            }
            set last [$object getName]
            set net [[$object findITerm Q] getNet]
        }
        set chained [expr {$chained + $length}]
        puts "check chain $chain: $length flops on [lsort -unique $clocks]"
        if {!$reaches} {
            miss "scan chain $chain: does not reach scan_out\[$chain\]"
        }
        if {$length > $chain_max} {
            miss "scan chain $chain: $length flops, over $chain_max"
        }
        if {[llength [lsort -unique $clocks]] != 1 || [lindex $clocks 0] ne $clock} {
            miss "scan chain $chain: clocks [lsort -unique $clocks], not $clock alone"
        }
        if {[string match *stage1* $last]} {
            miss "scan chain $chain: ends on the synchronizer stage $last"
        }
    }
}
if {$chained != [llength $scan_flops]} {
    miss "scan: [llength $scan_flops] scan flops, $chained on chains"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
    puts "check FAIL $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "check floorplan: outline, utilization, SRAMs, keep-outs, lanes, $signal_pins pins, taps, layers, scan and $spare_flops spare flops meet the targets"
