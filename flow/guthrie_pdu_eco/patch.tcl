# ============================================================================
# patch.tcl
# Release 1.3 netlist patch on the routed top
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(BASE_DIR)/final.odb
set keep_test_controls 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/tracks.tcl
source $::env(FLOW_DIR)/incremental.tcl
source $::env(FLOW_DIR)/guthrie_pdu_eco/wires.tcl
unset_case_analysis [get_ports scan_en]

set level_dir $::env(LEVEL_DIR)
set block     [ord::get_db_block]
set ::block   $block

# ----------------------------------------------------------------------------
# Start record
# ----------------------------------------------------------------------------

# Every cell of the database that the patch starts from, with its master
# and origin. The frozen check's exceptions are taken from it once the
# patch is routed (route.tcl).
set record [open $level_dir/start_cells.txt w]
foreach inst [$block getInsts] {
    puts $record [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $record
set places [cell_places $block]
set pins   [net_pins $block]

# Changes are routed incrementally on the base's global routes
global_route -start_incremental
set original_nets [dict create]
foreach net [$block getNets] {
    dict set original_nets [$net getName] 1
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Registers by their RTL name, which synthesis gives every flop ahead of
# its own suffix ($_DFF_P_ and the like). Instance and net names of the
# repair steps differ between rebuilds, so nothing else is named.
set ::registers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cut  [string last "\$_" $name]
    if {$cut > 0 && [$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
        dict lappend ::registers [string range $name 0 [expr {$cut - 1}]] $inst
    }
}

# Names in the database carry their brackets escaped
proc escaped {name} {
    return [string map [list \[ \\\[ \] \\\]] $name]
}

proc register {name} {
    set name [escaped $name]
    if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
        error "patch.tcl: no single register $name"
    }
    return [lindex [dict get $::registers $name] 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "patch.tcl: [$inst getName]/$pin is unconnected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "patch.tcl: [$inst getName] has no output"
}

proc is_buffer {inst} {
    return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

# Loads on a net, antenna diodes aside, as the fanout limit counts them
proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

set ::new_count 0
set ::new_cells {}

proc new_net {name} {
    if {$name eq ""} {
        set name eco_net_[incr ::new_count]
    }
    set net [odb::dbNet_create $::block [escaped $name]]
    if {$net eq "NULL"} {
        error "patch.tcl: net $name exists already"
    }
    return $net
}

# A net already at the fanout limit of 8 passes its new load to the
# buffer's input ahead of it, which carries the same signal
proc with_room {net} {
    while {[sinks $net] >= 8} {
        set buffer [driver $net]
        if {$buffer eq "" || ![is_buffer $buffer]} {
            error "patch.tcl: [$net getName] has no room for another load"
        }
        set net [pin_net $buffer A]
    }
    return $net
}

# A cell placed at the origin of ANCHOR, legalized later
proc new_cell {master_name anchor connections {name ""}} {
    set master [[ord::get_db] findMaster $master_name]
    if {$name eq ""} {
        set name eco_cell_[incr ::new_count]
    }
    set inst [odb::dbInst_create $::block $master [escaped $name]]
    $inst setOrient [$anchor getOrient]
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {[$iterm isInputSignal] && $pin ne "CLK"} {
            set net [with_room $net]
        }
        $iterm connect $net
    }
    lappend ::new_cells $inst
    return $inst
}

# A gate on new nets: returns its output net
proc new_gate {master_name anchor connections output} {
    set net  [new_net ""]
    new_cell $master_name $anchor [list {*}$connections $output $net]
    return $net
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# A new register goes on the leaf of its neighbour when that leaf has room
# under the fanout limit of 8, and otherwise on the nearest leaf with room
# below the same branch buffer, one or two levels up.
proc leaf_with_room {neighbour} {
    set leaf [pin_net $neighbour CLK]
    if {[sinks $leaf] < 8} {
        return $leaf
    }
    set origin [$neighbour getLocation]
    set parent $leaf
    for {set level 0} {$level < 2} {incr level} {
        set buffer [driver $parent]
        if {$buffer eq "" || ![is_buffer $buffer]} {
            break
        }
        set parent [pin_net $buffer A]
        set best ""
        set best_distance 0
        foreach iterm [$parent getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_buffer $inst]} {
                continue
            }
            if {[[output_term $inst] getNet] eq "NULL"} {
                continue
            }
            foreach candidate [leaves_below [[output_term $inst] getNet] $level] {
                if {[sinks $candidate] >= 8} {
                    continue
                }
                set distance [leaf_distance $candidate $origin]
                if {$best eq "" || $distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    error "patch.tcl: no clock leaf with room near [$neighbour getName]"
}

# Leaf nets DEPTH buffer levels below NET
proc leaves_below {net depth} {
    if {$depth == 0} {
        return [list $net]
    }
    set leaves {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst] && [[output_term $inst] getNet] ne "NULL"} {
            lappend leaves {*}[leaves_below [[output_term $inst] getNet] [expr {$depth - 1}]]
        }
    }
    return $leaves
}

proc leaf_distance {net origin} {
    set buffer [driver $net]
    lassign [$buffer getLocation] x y
    return [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------

# A register takes the master, reset tie, scan enable and clock branch of
# its neighbour, and goes into the neighbour's scan chain just ahead of it.
# Its name takes the neighbour's synthesis suffix, as the patched
# synthesis gives it, and its Q net the RTL name.
proc new_register {name neighbour} {
    set suffix [string range [$neighbour getName] [string last "\$_" [$neighbour getName]] end]
    set q [new_net $name]
    set flop [new_cell [[$neighbour getMaster] getName] $neighbour [list \
        CLK     [leaf_with_room $neighbour] \
        RESET_B [pin_net $neighbour RESET_B] \
        SCE     [pin_net $neighbour SCE] \
        SCD     [pin_net $neighbour SCD] \
        Q       $q] $name$suffix]
    set scan [$neighbour findITerm SCD]
    $scan disconnect
    $scan connect $q
    lappend ::new_registers $flop
    puts [format "patch register %s clock %s (%d loads) scan ahead of %s" [$flop getName] \
              [[pin_net $flop CLK] getName] [sinks [pin_net $flop CLK]] [$neighbour getName]]
    return $flop
}

proc q_net {inst} {
    return [pin_net $inst Q]
}

proc connect_d {flop net} {
    [$flop findITerm D] connect $net
}

# ----------------------------------------------------------------------------
# Copies of a neighbour bit's logic
# ----------------------------------------------------------------------------

# The cells between the sources of one bit and NET, found back from NET
# through gates (registers, macros and ports end the search). SOURCES maps
# a net of that bit to the net of the new bit.
proc bit_cells {net sources depth} {
    set name [$net getName]
    if {[dict exists $sources $name]} {
        return 1
    }
    if {[dict exists $::bit_memo $name]} {
        return [dict get $::bit_memo $name]
    }
    set inst [driver $net]
    set hit 0
    if {$depth > 0 && $inst ne "" && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] eq "NULL"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                if {[bit_cells [$iterm getNet] $sources [expr {$depth - 1}]]} {
                    set hit 1
                }
            }
        }
    }
    dict set ::bit_memo $name $hit
    return $hit
}

# Net of the new bit that stands for NET: a source's counterpart, a copy
# of a cell on the bit's path, or NET itself where it is shared
proc copy_bit {net sources} {
    set name [$net getName]
    if {[dict exists $sources $name]} {
        return [dict get $sources $name]
    }
    if {![dict exists $::bit_memo $name] || ![dict get $::bit_memo $name]} {
        return $net
    }
    if {[dict exists $::copies $name]} {
        return [dict get $::copies $name]
    }
    set inst [driver $net]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [copy_bit [$iterm getNet] $sources]
        }
    }
    set copy [new_gate [[$inst getMaster] getName] $inst $connections [[[output_term $inst] getMTerm] getName]]
    dict set ::copies $name $copy
    return $copy
}

proc bit_copy {net sources} {
    set ::bit_memo [dict create]
    if {![bit_cells $net $sources 8]} {
        error "patch.tcl: [$net getName] does not depend on its bit"
    }
    return [copy_bit $net $sources]
}

set ::copies [dict create]
set ::new_registers {}

# ----------------------------------------------------------------------------
# Arbiter: slot register bit 1
# ----------------------------------------------------------------------------

# The grant multiplexer of bit 2 copied for bit 1. Lanes 0 and 1 drive bit
# 1 from their pins, lanes 2 and 3 through the bit-1 gates of their clamps,
# whose outputs had no load.
set slot_neighbour [register u_arbiter.slot_desc\[2\]]
set slot_bit [new_register u_arbiter.slot_desc\[1\] $slot_neighbour]
set sources [dict create]
foreach lane {0 1 2 3} {
    set base [expr {160 * $lane}]
    dict set sources [escaped lane_desc_data\[[expr {$base + 2}]\]] [$block findNet [escaped lane_desc_data\[[expr {$base + 1}]\]]]
}
dict set sources [[q_net $slot_neighbour] getName] [q_net $slot_bit]
dict for {from to} $sources {
    if {$to eq "NULL"} {
        error "patch.tcl: no net for the counterpart of $from"
    }
}
connect_d $slot_bit [bit_copy [pin_net $slot_neighbour D] $sources]

# ----------------------------------------------------------------------------
# Locator: F through Fetch, Access, Check and Decide
# ----------------------------------------------------------------------------

set previous $slot_bit
foreach {stage neighbour} {
    fetch_final  fetch_length[0]
    access_final access_length[0]
    check_final  check_length[0]
    decide_final decide_failed
} {
    set flop [new_register u_tasks.u_locator.$stage [register u_tasks.u_locator.$neighbour]]
    connect_d $flop [q_net $previous]
    set previous $flop
}
set decide_final $previous

# ----------------------------------------------------------------------------
# Locator: cause 8 at Decide
# ----------------------------------------------------------------------------

# F is wrong when it differs from the registered burst-end compares. The
# error bit gains that term, CAUSE bit 3 is set when it is the only one,
# and the pass term loses it, which also holds back LAST, the close, the
# burst completion and the progress write.
set fills_flop  [register u_tasks.u_locator.decide_fills]
set error_flop  [register u_tasks.u_locator.update_request_word\[4\]]
set pass_flop   [register u_tasks.u_locator.update_pass]
set burst_end   [new_gate sg13g2_or2_1 $error_flop [list A [q_net $fills_flop] B [q_net [register u_tasks.u_locator.decide_last]]] X]
set final_wrong [new_gate sg13g2_xor2_1 $error_flop [list A [q_net $decide_final] B $burst_end] X]

set error_old [pin_net $error_flop D]
set error_new [new_gate sg13g2_or2_1 $error_flop [list A $error_old B $final_wrong] X]
set error_pin [$error_flop findITerm D]
$error_pin disconnect
$error_pin connect $error_new

set cause_flop [new_register u_tasks.u_locator.update_request_word\[3\] [register u_tasks.u_locator.update_request_word\[2\]]]
connect_d $cause_flop [new_gate sg13g2_nor2b_1 $error_flop [list A $error_old B_N $final_wrong] Y]

# The pass term is gated where it is formed, ahead of its buffers
set pass_old [pin_net $pass_flop D]
while {[is_buffer [driver $pass_old]]} {
    set pass_old [pin_net [driver $pass_old] A]
}
set pass_loads {}
foreach iterm [$pass_old getITerms] {
    if {[$iterm isInputSignal]} {
        lappend pass_loads $iterm
    }
}
set pass_new [new_gate sg13g2_nor2b_1 [driver $pass_old] [list A $final_wrong B_N $pass_old] Y]
foreach iterm $pass_loads {
    $iterm disconnect
    $iterm connect $pass_new
}

# ----------------------------------------------------------------------------
# Placement FIFO: CAUSE bit 3 in every entry and at the port
# ----------------------------------------------------------------------------

# Each entry's bit-2 logic is copied for bit 3, from the top entry down, so
# that each lower entry's copy finds the new register above it.
set sources [dict create [[q_net [register u_tasks.u_locator.update_request_word\[2\]]] getName] [q_net $cause_flop]]
for {set entry 3} {$entry >= 0} {incr entry -1} {
    set neighbour [register u_tasks.u_place_fifo.entry\[$entry\].stored\[2\]]
    set flop [new_register u_tasks.u_place_fifo.entry\[$entry\].stored\[3\] $neighbour]
    dict set sources [[q_net $neighbour] getName] [q_net $flop]
    connect_d $flop [bit_copy [pin_net $neighbour D] $sources]
}

# The port's tie cell is the only cell that the patch removes
set port      [$block findBTerm dma_place_data\[3\]]
set port_net  [$port getNet]
set tie       [driver $port_net]
if {$tie eq "" || ![string match sg13g2_tielo [[$tie getMaster] getName]] || [sinks $port_net] != 0} {
    error "patch.tcl: dma_place_data\[3\] is not held by a lone tie cell"
}
set removed [list [$tie getName]]
odb::dbInst_destroy $tie
set port_driver [bit_copy [[$block findBTerm dma_place_data\[2\]] getNet] $sources]
if {[lsearch -exact $::new_registers [driver $port_driver]] >= 0} {
    error "patch.tcl: dma_place_data\[2\] has no output buffer to copy"
}
set driver_term [output_term [driver $port_driver]]
$driver_term disconnect
$driver_term connect $port_net
if {[$port_driver getITermCount] == 0} {
    odb::dbNet_destroy $port_driver
}

# ----------------------------------------------------------------------------
# Configuration bridge: revision 0x01
# ----------------------------------------------------------------------------

# Read data bit 0 is set while the address selects the ID register
set read_flop [register u_apb_core.response_read_data\[0\]]
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend address [q_net [register u_apb_pclk.request_address\[$bit\]]]
}
set low    [new_gate sg13g2_nor4_1 $read_flop [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D [lindex $address 3]] Y]
set middle [new_gate sg13g2_nor4_1 $read_flop [list A [lindex $address 4] B [lindex $address 5] C [lindex $address 6] D [lindex $address 7]] Y]
set high   [new_gate sg13g2_nor2_1 $read_flop [list A [lindex $address 8] B [lindex $address 9]] Y]
set id     [new_gate sg13g2_and3_1 $read_flop [list A $low B $middle C $high] X]
set read_pin [$read_flop findITerm D]
set read_old [$read_pin getNet]
$read_pin disconnect
$read_pin connect [new_gate sg13g2_or2_1 $read_flop [list A $read_old B $id] X]

# ----------------------------------------------------------------------------
# Antenna diodes on the lanes' new nets
# ----------------------------------------------------------------------------

# The lanes' abstract has no antenna figures, so every gate that a lane
# pin drives gets a diode beside it, as in the base flow
foreach lane {0 1} {
    set net [$block findNet [escaped lane_desc_data\[[expr {160 * $lane + 1}]\]]]
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $::new_cells [$iterm getInst]] >= 0} {
            lappend gates [$iterm getInst]
        }
    }
    foreach gate $gates {
        new_cell sg13g2_antennanp $gate [list A $net]
    }
}

puts "patch added [llength $::new_cells] cells, [llength $::new_registers] of them registers, and removed $removed"

# ----------------------------------------------------------------------------
# Placement and global route
# ----------------------------------------------------------------------------

# The fill comes out and goes back in ahead of the detailed route. Every
# cell of the base is locked while the new cells are legalized.
remove_fillers
legalize_changed $block $places

# Nets whose pins changed lose their wiring and are routed again
puts "patch rerouting [destroy_changed_wires $block $pins] nets of the base"
global_route -end_incremental -congestion_report_file $level_dir/patch_congestion.rpt

set record [open $level_dir/removed_cells.txt w]
puts $record [join $removed \n]
close $record
write_db $level_dir/patch.odb
