# ============================================================================
# pdn.tcl
# Top-level power grid, switched lane supply and supply taps
# ============================================================================

set stage_input $::env(LEVEL_DIR)/scan.odb
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Lanes 2 and 3 sit on VDD_SW, every other cell on VDD. VSS is one net.
foreach name {VDD VDD_SW VSS} {
    if {[$block findNet $name] eq "NULL"} {
        odb::dbNet_create $block $name
    }
    set net [$block findNet $name]
    $net setSpecial
    $net setSigType [expr {$name eq "VSS" ? "GROUND" : "POWER"}]
}

# The rules stay in the database, so every later global_connect joins new
# buffers the same way.
add_global_connection -net VDD    -inst_pattern {^(?!u_lane[23]$).*$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern {^u_lane[23]$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS    -pin_pattern {^VSS$} -ground
add_global_connection -net VDD    -pin_pattern {^VDD!$}
add_global_connection -net VDD    -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS    -pin_pattern {^VSS!$}
global_connect

foreach lane {0 1 2 3} {
    set supply [[[[$block findInst u_lane$lane] findITerm VDD] getNet] getName]
    if {$supply ne [expr {$lane < 2 ? "VDD" : "VDD_SW"}]} {
        error "pdn.tcl: u_lane$lane is on $supply"
    }
}

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# ----------------------------------------------------------------------------
# Switched region
# ----------------------------------------------------------------------------

# Lanes 2 and 3 form the switched region, from the core's south edge to the
# top of lane 2.
set lane2 [[$block findInst u_lane2] getBBox]
set lane3 [[$block findInst u_lane3] getBBox]
set region [odb::dbRegion_create $block switched]
odb::dbBox_create $region [$lane3 xMin] [$lane3 yMin] [$lane2 xMax] [$lane2 yMax]
set_voltage_domain -name SWITCHED -region switched -power VDD_SW -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal1 straps every 60 um, VDD and VSS in turn, with VDD at x = 60 um
# from the die's west edge, so that over lanes 2 and 3 the VDD places fall
# under the VDD_SW taps at 60, 180, 300 and 420 um. TopMetal2 straps cross
# them every 60 um. Standard cells join TopMetal1 from their Metal1 rails.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set strap_pitch 120.0
set top1_offset [expr {60.0 - $core_x}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch $strap_pitch -spacing 54.0 \
    -offset $top1_offset -nets {VDD VSS} -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch $strap_pitch -spacing 50.0 \
    -offset 20.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The same places carry VDD_SW over the switched region, from the south
# edge to the domain boundary, where the VDD straps over lanes 1 and 0 begin.
define_pdn_grid -name switched -voltage_domains SWITCHED
add_pdn_stripe -grid switched -layer TopMetal1 -width 6.0 -pitch $strap_pitch -spacing 54.0 \
    -offset [expr {60.0 - [$lane3 xMin] / double($dbu)}] -nets {VDD_SW VSS}
add_pdn_connect -grid switched -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4. Metal5 straps cross them and
# are joined to the TopMetal1 straps above. The offset of 14.5 um keeps every
# strap clear of the pins' ends (at 38.8, 45.5, 47.0 and 53.4 um from the
# macro's edge, or the height less these when mirrored), where a strap that
# only touches a pin gets no via.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_.*}
add_pdn_stripe -grid srams -layer Metal5 -width 3.0 -pitch 20.0 -spacing 7.0 -offset 14.5 -nets {VDD VSS}
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# The lanes end their grid on Metal5, which the TopMetal1 straps above join
define_pdn_grid -name lanes_on -macro -instances {u_lane0 u_lane1} -voltage_domains CORE
add_pdn_connect -grid lanes_on -layers {Metal5 TopMetal1}

define_pdn_grid -name lanes_switched -macro -instances {u_lane2 u_lane3} -voltage_domains SWITCHED
add_pdn_connect -grid lanes_switched -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

# The chip's top fixes 30 x 30 um TopMetal2 taps, centred 15 um inside the
# die edge, at these places (W is the die width). They are the block's
# supply pins.
set taps {
    north VSS    {0.125 * $die_width}
    north VDD    {0.3125 * $die_width}
    north VSS    {0.5 * $die_width}
    north VDD    {0.6875 * $die_width}
    north VSS    {0.875 * $die_width}
    south VDD_SW 60.0
    south VDD_SW 180.0
    south VDD_SW 300.0
    south VDD_SW 420.0
    south VSS    240.0
    south VSS    {0.5 * $die_width}
    south VSS    {0.875 * $die_width}
    south VDD    {0.3125 * $die_width}
    south VDD    {0.6875 * $die_width}
}

# Each tap joins the nearest TopMetal1 strap of its net through a TopMetal2
# stub along the edge. A switched strap stops at the core, so it gets a
# TopMetal1 piece out to the die edge under its tap.
set top1 [[ord::get_db] getTech]
set top1_layer [$top1 findLayer TopMetal1]
set top2_layer [$top1 findLayer TopMetal2]
set top_via    [$top1 findVia TopVia2EWNS]
set half_tap   [expr {round(15.0 * $dbu)}]
set via_pitch  [expr {round(1.96 * $dbu)}]

foreach {edge name place} $taps {
    set net [$block findNet $name]
    set x [expr {round([expr $place] * $dbu)}]
    if {$edge eq "south"} {
        set y0 0
        set y1 [expr {2 * $half_tap}]
    } else {
        set y1 [$die yMax]
        set y0 [expr {$y1 - 2 * $half_tap}]
    }

    # Nearest upright TopMetal1 strap of the net that reaches this edge's half
    set strap ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top1_layer || [$box getDY] < [$box getDX]} {
                continue
            }
            if {($edge eq "south" && [$box yMin] > [$die yMax] / 2) || ($edge eq "north" && [$box yMax] < [$die yMax] / 2)} {
                continue
            }
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
            if {$strap eq "" || $distance < $best} {
                set strap $box
                set best $distance
            }
        }
    }
    if {$strap eq ""} {
        error "pdn.tcl: no TopMetal1 strap of $name reaches the $edge edge"
    }

    set wire [odb::dbSWire_create $net ROUTED]
    set strap_x0 [$strap xMin]
    set strap_x1 [$strap xMax]
    if {$edge eq "south" && [$strap yMin] > $y0} {
        odb::dbSBox_create $wire $top1_layer $strap_x0 $y0 $strap_x1 [$strap yMin] STRIPE
    }
    if {$edge eq "north" && [$strap yMax] < $y1} {
        odb::dbSBox_create $wire $top1_layer $strap_x0 [$strap yMax] $strap_x1 $y1 STRIPE
    }
    odb::dbSBox_create $wire $top2_layer \
        [expr {min($x - $half_tap, $strap_x0)}] $y0 [expr {max($x + $half_tap, $strap_x1)}] $y1 STRIPE

    # TopVia2 cuts where the stub covers the strap
    for {set via_x [expr {$strap_x0 + $via_pitch / 2}]} {$via_x + $via_pitch / 2 <= $strap_x1} {incr via_x $via_pitch} {
        for {set via_y [expr {$y0 + $via_pitch / 2}]} {$via_y + $via_pitch / 2 <= $y1} {incr via_y $via_pitch} {
            odb::dbSBox_create $wire $top_via $via_x $via_y STRIPE
        }
    }

    # The tap itself is the pin
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $name]
        $term setIoType INOUT
        $term setSigType [$net getSigType]
        $term setSpecial
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $top2_layer [expr {$x - $half_tap}] $y0 [expr {$x + $half_tap}] $y1
    $pin setPlacementStatus FIRM
}

write_db $::env(LEVEL_DIR)/pdn.odb
