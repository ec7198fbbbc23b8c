# ============================================================================
# place.tcl
# Global placement, scan stitching and spare cells
# ============================================================================

set stage_input $::env(LEVEL_DIR)/pdn.odb
source $::env(FLOW_DIR)/load.tcl

# ----------------------------------------------------------------------------
# SRAM read registers
# ----------------------------------------------------------------------------

# Read data lands up to 6.6 ns after the clock at the slow corner, so each
# read register is fixed in the first rows outside its SRAM's halo, under
# its DOUT pin. They are freed again for legalization after global placement.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round(40.0 * $dbu)}]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set read_registers {}
foreach sram [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
        continue
    }
    set box [$sram getBBox]
    set below [expr {[$sram getOrient] eq "R0"}]
    set taken {}
    set pins {}
    foreach iterm [$sram getITerms] {
        if {[string match *_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend pins [list [lindex [$iterm getAvgXY] 1] $iterm]
        }
    }
    foreach entry [lsort -integer -index 0 $pins] {
        lassign $entry pin_x iterm
        set flop ""
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
                set flop [$load getInst]
            }
        }
        if {$flop eq ""} {
            continue
        }
        set width [[$flop getMaster] getWidth]
        set site  [[[lindex [$block getRows] 0] getSite] getWidth]
        set x [expr {(($pin_x - $width / 2 - [$core xMin]) / $site) * $site + [$core xMin]}]

        # Nearest row outside the halo on the pin side with room at x
        set row ""
        foreach depth {0 1 2 3} {
            if {$below} {
                set probe [expr {[$box yMin] - $halo - $depth * $row_height - $row_height}]
            } else {
                set probe [expr {[$box yMax] + $halo + $depth * $row_height + $row_height - 1}]
            }
            set clash 0
            if {[dict exists $taken $depth]} {
                foreach used [dict get $taken $depth] {
                    if {$x < [lindex $used 1] && [lindex $used 0] < $x + $width} {
                        set clash 1
                    }
                }
            }
            if {$clash} {
                continue
            }
            foreach candidate [$block getRows] {
                set row_box [$candidate getBBox]
                if {[$row_box yMin] <= $probe && $probe < [$row_box yMax] && [$row_box xMin] <= $x && $x + $width <= [$row_box xMax]} {
                    set row $candidate
                }
            }
            break
        }
        if {$row eq ""} {
            continue
        }
        dict lappend taken $depth [list $x [expr {$x + $width}]]
        $flop setOrient [$row getOrient]
        $flop setLocation $x [[$row getBBox] yMin]
        $flop setPlacementStatus FIRM
        lappend read_registers $flop
    }
}
puts "read registers fixed at their SRAMs: [llength $read_registers]"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

buffer_ports

# Timing-driven placement buffers long nets as it goes. Release 1.3 kept
# six of its sg13g2_buf_1 drivers to sign-off at 270 to 299 fF against
# 300 fF, since their routes detour round the SRAM rows, so the weakest
# buffer is left out here as it is in every later repair.
set_dont_use [get_lib_cells */sg13g2_buf_1]

# Timing-driven placement where the level asks for it (PLACE_TIMING_DRIVEN).
# The routability mode took four times as long for the same global route.
set placement_options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {[info exists ::env(PLACE_TIMING_DRIVEN)] && $::env(PLACE_TIMING_DRIVEN)} {
    lappend placement_options -timing_driven
}
global_placement {*}$placement_options

foreach flop $read_registers {
    $flop setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_chains.tcl

# Port and scan buffers join the supplies by the grid's rules
global_connect

estimate_parasitics -placement
report_tns
report_wns

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Created after the chains, so the walk over each clock's flops never meets
# a spare, and legalized with the rest at detailed placement
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/spare_count.tcl

write_db $::env(LEVEL_DIR)/global_place.odb
