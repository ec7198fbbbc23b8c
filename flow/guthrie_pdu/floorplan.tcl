# ============================================================================
# floorplan.tcl
# Top-level outline, macros, keep-outs, clamps and pins
# ============================================================================

set stage_input $::env(LEVEL_DIR)/synth.v
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set site_width  0.48
set row_height  3.78
set core_width  [expr {$::env(CORE_SITES) * $site_width}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
set margin_x    [expr {$::env(CORE_MARGIN_SITES) * $site_width}]
set margin_y    [expr {$::env(CORE_MARGIN_ROWS) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site CoreSite

source $::env(FLOW_DIR)/tracks.tcl

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

# Tie repair gives every load a tie of its own and deletes the original,
# and it deletes a tie without loads. The eight pairs of revision ties
# must stay as they are, so they are held first.
set revision_ties [get_cells u_registers.revision_bits*.u_bit.u_*]
if {[llength $revision_ties] != 16} {
    error "floorplan.tcl: [llength $revision_ties] revision ties, not 16"
}
set_dont_touch $revision_ties

repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
remove_buffers

# Each used tie drives one input, its bit's read-data gate, and the other
# tie of the pair drives nothing
set tie_loads {}
foreach tie [get_cells u_registers.revision_bits*.u_bit.u_*] {
    set output [lindex [get_pins -of_objects $tie -filter "direction == output"] 0]
    lappend tie_loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
}
if {[lsort $tie_loads] ne [concat [lrepeat 8 0] [lrepeat 8 1]]} {
    error "floorplan.tcl: revision tie loads after tie repair are $tie_loads"
}
puts "revision ties: [llength $tie_loads] held through tie repair"

# Plan coordinates are taken from the core's south-west corner and snapped
# to whole sites and rows.
proc core_x {x} {
    global margin_x site_width
    return [expr {$margin_x + round($x / $site_width) * $site_width}]
}
proc core_y {y} {
    global margin_y row_height
    return [expr {$margin_y + round($y / $row_height) * $row_height}]
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

set strip_east        20.0
set arbiter_east      740.0
set halo              40.0

# ----------------------------------------------------------------------------
# Lane column
# ----------------------------------------------------------------------------

# Lanes 3 and 2 fill the south half from the core's edge and lanes 1 and 0
# the north half. The gap between the halves takes the tcp_r2t_ pins.
set lane_master [[ord::get_db] findMaster pdu_lane]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set lane_width  [expr {[$lane_master getWidth] / double($dbu)}]
set lane_x      [core_x $strip_east]

set lane_y(3) [core_y 0]
set lane_y(2) [expr {$lane_y(3) + $lane_height}]
set lane_y(0) [expr {$margin_y + $core_height - $lane_height}]
set lane_y(1) [expr {$lane_y(0) - $lane_height}]

foreach lane {0 1 2 3} {
    place_macro -macro_name u_lane$lane -location [list $lane_x $lane_y($lane)] -orientation R0
}
set gap_south [expr {$lane_y(2) + $lane_height}]
set gap_north $lane_y(1)
puts [format "lane gap %.2f um at y %.2f to %.2f" [expr {$gap_north - $gap_south}] $gap_south $gap_north]

# ----------------------------------------------------------------------------
# SRAM sandwiches
# ----------------------------------------------------------------------------

# Each row holds two SRAMs, 40 um apart, from the arbiter column's halo
# eastwards. R0 puts the pins on the bottom edge and MX on the top, so the
# row above a street is R0 and the row below it MX. Rows are listed from
# the south edge, with the SRAMs of each row taken by master and name.
proc srams {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}

# The R2T state SRAMs sit in the same unit as the task table, the session
# SRAMs in the sequencer. Both are 256x32.
set task_srams [srams RM_IHPSG13_2P_512x32_c2_bm_bist *]
set task_unit  [lindex [split [lindex $task_srams 0] ./] 0]
set r2t_srams  [srams RM_IHPSG13_2P_256x32_c2_bm_bist $task_unit.*]
set session_srams {}
foreach name [srams RM_IHPSG13_2P_256x32_c2_bm_bist *] {
    if {$name ni $r2t_srams} {
        lappend session_srams $name
    }
}
set parked_srams  [srams RM_IHPSG13_1P_512x64_c2_bm_bist *]

set rows [list \
    [list locator_south    MX [lrange $task_srams 2 3]] \
    [list locator_north    R0 [lrange $task_srams 0 1]] \
    [list dispatch_south   MX $r2t_srams] \
    [list dispatch_north   R0 $parked_srams] \
    [list sequencer_south  MX [lrange $session_srams 2 3]] \
    [list sequencer_north  R0 [lrange $session_srams 0 1]]]

foreach row $rows {
    if {[llength [lindex $row 2]] != 2} {
        error "floorplan.tcl: row [lindex $row 0] has [llength [lindex $row 2]] SRAMs, not 2"
    }
}

# Streets share what the rows and the 40 um gaps between back-to-back rows
# leave of the core height.
set row_heights 0.0
foreach row $rows {
    set master [[$block findInst [lindex $row 2 0]] getMaster]
    set height([lindex $row 0]) [expr {[$master getHeight] / double($dbu)}]
    set width([lindex $row 0])  [expr {[$master getWidth] / double($dbu)}]
    set row_heights [expr {$row_heights + $height([lindex $row 0])}]
}
set street [expr {($core_height - $row_heights - 2 * $halo) / 3.0}]
puts [format "street %.2f um, %.2f um clear of the halos" $street [expr {$street - 2 * $halo}]]

set row_y(locator_south)   0.0
set row_y(locator_north)   [expr {$row_y(locator_south) + $height(locator_south) + $street}]
set row_y(dispatch_south)  [expr {$row_y(locator_north) + $height(locator_north) + $halo}]
set row_y(dispatch_north)  [expr {$row_y(dispatch_south) + $height(dispatch_south) + $street}]
set row_y(sequencer_south) [expr {$row_y(dispatch_north) + $height(dispatch_north) + $halo}]
set row_y(sequencer_north) [expr {$core_height - $height(sequencer_north)}]

foreach row $rows {
    lassign $row name orientation members
    set x [expr {$arbiter_east + $halo}]
    set y [expr {$name eq "sequencer_north" ? floor($row_y($name) / $row_height) * $row_height : $row_y($name)}]
    foreach sram $members {
        place_macro -macro_name $sram -location [list [core_x $x] [core_y $y]] -orientation $orientation
        set x [expr {$x + $width($name) + $halo}]
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A 40 um halo round every SRAM, as a hard placement blockage. Rows under
# the macros are cut as well.
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] / double($dbu) - $halo, $margin_x)}]
    set y0 [expr {max([$box yMin] / double($dbu) - $halo, $margin_y)}]
    set x1 [expr {min([$box xMax] / double($dbu) + $halo, $margin_x + $core_width)}]
    set y1 [expr {min([$box yMax] / double($dbu) + $halo, $margin_y + $core_height)}]
    create_blockage -region [list $x0 $y0 $x1 $y1]
}
cut_rows

# The gap between the lane halves is a pocket open only to the east, and
# global placement filled it to 57%, which overflowed global route there.
# A partial blockage leaves room for the tcp_r2t_ registers by their pins.
create_blockage -region [list [core_x 0] $gap_south [expr {$lane_x + $lane_width}] $gap_north] -max_density 20

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Lane streams face their lane on the west edge, R2T in the gap between the
# halves, DMA on the east, APB at the north-east corner and the rest on the
# south edge below the arbiter column. Every signal pin is placed where
# release 1.3 has it, from pins.txt. place_pins chooses slots from the
# netlist, and since dma_place_data[3] lost its tie cell it fills the east
# edge in another order.
set pin_rows {}
set table [open $::env(FLOW_DIR)/guthrie_pdu/pins.txt]
foreach line [split [read $table] \n] {
    if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
        lappend pin_rows $line
    }
}
close $table

# One row for every port
set listed {}
set unknown {}
foreach row $pin_rows {
    set pin [lindex $row 0]
    if {[llength $row] != 7 || [dict exists $listed $pin] || [$block findBTerm $pin] eq "NULL"} {
        lappend unknown $pin
    }
    dict set listed $pin 1
}
set unlisted {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && ![dict exists $listed [$term getName]]} {
        lappend unlisted [$term getName]
    }
}
if {[llength $unknown] > 0} {
    error "floorplan.tcl: rows of pins.txt that name no port, repeat one or are malformed: [llength $unknown] ([lrange $unknown 0 9])"
}
if {[llength $unlisted] > 0} {
    error "floorplan.tcl: ports without a row in pins.txt: [llength $unlisted] ([lrange $unlisted 0 9])"
}

# Pin placement
foreach row $pin_rows {
    lassign $row pin layer centre_x centre_y size_x size_y
    place_pin -pin_name $pin -layer $layer -location [list $centre_x $centre_y] -pin_size [list $size_x $size_y] -placed_status
}
puts "pins: [llength $pin_rows] placed from pins.txt"

# ----------------------------------------------------------------------------
# Always-on strip
# ----------------------------------------------------------------------------

# The receive clamps of lanes 2 and 3 are fixed in the 20 um always-on strip
# west of their lane, in the row of their tcp_rxN_ready pin. A placement
# region would stop global placement (GPL-0304) while macros fill the core.
foreach lane {2 3} {
    set pin_y [lindex [[$block findBTerm tcp_rx${lane}_ready] getFirstPinLocation] 2]
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box xMin] <= round([core_x 0] * $dbu) && [$box yMin] <= $pin_y && $pin_y < [$box yMax]} {
            set row $candidate
        }
    }
    if {$row eq ""} {
        error "floorplan.tcl: no row in the always-on strip at tcp_rx${lane}_ready"
    }
    set x [expr {round([core_x $site_width] * $dbu)}]
    set members 0
    foreach inst [$block getInsts] {
        if {![string match "*ready_clamp$lane/*" [$inst getName]]} {
            continue
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth] + round($site_width * $dbu)}]
        incr members
    }
    if {$members == 0} {
        error "floorplan.tcl: no receive clamp found for lane $lane"
    }
}

write_db $::env(LEVEL_DIR)/floorplan.odb
