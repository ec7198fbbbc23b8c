# ============================================================================
# scan_chains.tcl
# Scan chain stitching by location
# ============================================================================

# SCAN_CHAINS pairs each clock with its chain numbers, e.g. {clk {0 1 2 3}}.
# Every chain is cut from one walk over the clock's flops, taken branch by
# branch: the flops behind one clock gate, or on the ungated clock, follow
# each other in a serpentine walk over their own area, and the branches
# follow each other in a serpentine walk over their centroids. A shift path
# between two branches needs hold delay for their skew, and route20's
# location-only walk crossed branches so often that 1,468 of its 1,966 scan
# hold cells sat between two gates. A synchronizer's second stage is taken
# straight after its first, so the first stage feeds nothing else and no
# chain ends on it.

set block      [ord::get_db_block]
set buffer     [[ord::get_db] findMaster sg13g2_buf_2]
set band       [expr {[$block micronsToDbu 40.0]}]
set scan_enable [[$block findBTerm scan_en] getNet]

dict for {clock chains} $::env(SCAN_CHAINS) {

    # Flops of this clock by branch. Macros count as registers of the clock
    # too and are left out.
    set branches {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
    }

    # Branches by the serpentine place of their centroid, and each branch's
    # flops by band and then across, alternating direction
    set order {}
    dict for {net flops} $branches {
        set x_sum 0.0
        set y_sum 0.0
        foreach inst $flops {
            lassign [$inst getLocation] x y
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
        }
        set flop_count [llength $flops]
        set row [expr {int($y_sum / $flop_count) / $band}]
        set across [expr {$row % 2 ? -int($x_sum / $flop_count) : int($x_sum / $flop_count)}]
        lappend order [list $row $across $flops]
    }
    set order [lsort -integer -index 1 $order]
    set order [lsort -integer -index 0 $order]
    set walk {}
    foreach branch $order {
        set steps {}
        foreach inst [lindex $branch 2] {
            lassign [$inst getLocation] x y
            set row [expr {$y / $band}]
            set across [expr {$row % 2 ? -$x : $x}]
            lappend steps [list $row $across $inst]
        }
        set steps [lsort -integer -index 1 $steps]
        lappend walk {*}[lsort -integer -index 0 $steps]
    }

    # Synchronizer pairs
    set partner {}
    foreach entry $walk {
        set name [[lindex $entry 2] getName]
        set second [$block findInst [string map {stage1 stage2} $name]]
        if {[string match *stage1* $name] && $second ne "NULL"} {
            dict set partner $name $second
        }
    }
    set seconds [lmap second [dict values $partner] {$second getName}]
    set order {}
    foreach entry $walk {
        set inst [lindex $entry 2]
        set name [$inst getName]
        if {$name in $seconds} {
            continue
        }
        lappend order $inst
        if {[dict exists $partner $name]} {
            lappend order [dict get $partner $name]
        }
    }

    # Cut into equal chains, never between the stages of a synchronizer
    set count [llength $chains]
    set total [llength $order]
    set start 0
    foreach chain $chains {
        incr count -1
        set length [expr {($total - $start) / ($count + 1)}]
        set end [expr {$start + $length}]
        if {$end < $total && [string match *stage2* [[lindex $order $end] getName]]} {
            incr end
        }
        set members [lrange $order $start [expr {$end - 1}]]
        set start $end

        # Scan input through a buffer at the pin
        set port [$block findBTerm "scan_in\[$chain\]"]
        set first_net [odb::dbNet_create $block "scan_chain${chain}_in"]
        set input_buffer [odb::dbInst_create $block $buffer "scan_chain${chain}_in_buffer"]
        [$input_buffer findITerm A] connect [$port getNet]
        [$input_buffer findITerm X] connect $first_net

        set previous $first_net
        foreach inst $members {
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm SCD] connect $previous
            set output [$inst findITerm Q]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
            }
            set previous [$output getNet]
        }

        # Scan output replaces the RTL's tie at the pin
        set port [$block findBTerm "scan_out\[$chain\]"]
        set out_net [$port getNet]
        foreach iterm [$out_net getITerms] {
            set tie [$iterm getInst]
            if {[[$tie getMaster] getName] ne "sg13g2_tielo"} {
                error "scan_chains.tcl: scan_out\[$chain\] is driven by [$tie getName], not a tie"
            }
            odb::dbInst_destroy $tie
        }
        set output_buffer [odb::dbInst_create $block $buffer "scan_chain${chain}_out_buffer"]
        [$output_buffer findITerm A] connect $previous
        [$output_buffer findITerm X] connect $out_net

        # Buffers start beside their flop, legalized later
        $input_buffer setLocation {*}[[lindex $members 0] getLocation]
        $input_buffer setPlacementStatus PLACED
        $output_buffer setLocation {*}[[lindex $members end] getLocation]
        $output_buffer setPlacementStatus PLACED

        puts "scan chain $chain on $clock: [llength $members] flops"
    }
}
