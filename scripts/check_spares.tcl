# ============================================================================
# check_spares.tcl
# Spare groups and revision ties of one level
# ============================================================================

# Run by openroad on CHECK_INPUT, with SPARE_GROUPS the planned group count
# and, at the top, SPARE_REVISION the revision that the ties must hold.
# SPARE_PLACEMENT=global leaves out the rules that hold only after detailed
# placement (revision tie distances, fixed status, keep-outs). Exits
# non-zero on a miss.

set failures {}
proc miss {text} {
    lappend ::failures $text
}

read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set level [$block getName]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set planned        $::env(SPARE_GROUPS)
set placed         [expr {![info exists ::env(SPARE_PLACEMENT)] || $::env(SPARE_PLACEMENT) ne "global"}]
set tie_loads_max  8
set pair_gap_max   5.0
set gate_gap_max   10.0
set sram_halo      40.0
set read_depth_max 8

set group_cells {sdf0 sdf1 nand0 nand1 nor0 nor1 inv0 inv1 mux0 xor0 aoi0 oai0 buf0 dly0 dly1 diode0}
set masters {
    sdf     sg13g2_sdfrbpq_1
    nand    sg13g2_nand2_1
    nor     sg13g2_nor2_1
    inv     sg13g2_inv_1
    mux     sg13g2_mux2_1
    xor     sg13g2_xor2_1
    aoi     sg13g2_a21oi_1
    oai     sg13g2_o21ai_1
    buf     sg13g2_buf_8
    dly     sg13g2_dlygate4sd3_1
    diode   sg13g2_antennanp
    tiehi   sg13g2_tiehi
    tielo   sg13g2_tielo
}

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# Cell pins on a net other than the given one
proc others_on {net iterm} {
    set others {}
    foreach other [$net getITerms] {
        if {$other ne $iterm} {
            lappend others $other
        }
    }
    return $others
}

proc ports_on {net} {
    set ports {}
    foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
    }
    return $ports
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc gap {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {hypot($ax - $bx, $ay - $by)}]
}

# ----------------------------------------------------------------------------
# Spare cells by name
# ----------------------------------------------------------------------------

set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_g(\d\d)_([a-z]+)(\d+)$} $name -> group kind index] || ![dict exists $masters $kind]} {
        miss "spare $name: name outside the spare convention"
        continue
    }
    dict set spares $name [list $inst [scan $group %d] $kind]
}

set groups {}
dict for {name entry} $spares {
    dict set groups [lindex $entry 1] 1
}
foreach group [dict keys $groups] {
    if {$group >= $planned} {
        miss "spare group [format %02d $group]: beyond the $planned planned groups"
    }
}
puts "spares $level: [dict size $groups] groups found, $planned planned"

# ----------------------------------------------------------------------------
# Group contents, masters and ties
# ----------------------------------------------------------------------------

set cells 0
set ties 0
set area 0.0
for {set group 0} {$group < $planned} {incr group} {
    set prefix [format spare_g%02d $group]
    if {![dict exists $groups $group]} {
        miss "spare group $prefix: missing"
        continue
    }
    foreach cell $group_cells {
        if {![dict exists $spares ${prefix}_$cell]} {
            miss "spare ${prefix}_$cell: missing"
        }
    }
    foreach kind {tielo tiehi} {
        if {![dict exists $spares ${prefix}_${kind}0]} {
            miss "spare ${prefix}_${kind}0: missing, so the group has no $kind"
        }
    }
}

dict for {name entry} $spares {
    lassign $entry inst group kind
    set prefix [format spare_g%02d $group]
    set master [[$inst getMaster] getName]
    set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    if {$master ne [dict get $masters $kind]} {
        miss "spare $name: master $master, not [dict get $masters $kind]"
        continue
    }

    # Gates and ties are held dont_touch. Flops stay free, because a held
    # flop stops the tree builder.
    if {$kind eq "sdf" && [$inst isDoNotTouch]} {
        miss "spare $name: dont_touch on a flop"
    }
    if {$kind ne "sdf" && ![$inst isDoNotTouch]} {
        miss "spare $name: not dont_touch"
    }

    if {$kind in {tiehi tielo}} {
        incr ties
        set output [lindex [signal_iterms $inst] 0]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getName] ne "${name}_net"} {
            miss "spare $name: drives net [$net getName], not ${name}_net"
        }
        set loads [others_on $net $output]
        if {[llength $loads] > $tie_loads_max} {
            miss "spare $name: [llength $loads] loads, over $tie_loads_max"
        }
        foreach port [ports_on $net] {
            miss "spare $name: drives port $port"
        }
        foreach load $loads {
            if {![string match ${prefix}_* [[$load getInst] getName]] || [$load isOutputSignal]} {
                miss "spare $name: drives [pin_name $load], outside its group"
            }
        }
        continue
    }

    incr cells
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "diode" || [$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [others_on $net $iterm]] + [llength [ports_on $net]] > 0} {
                miss "spare $name/$pin: connected to net [$net getName]"
            }
            continue
        }
        if {$net eq "NULL"} {
            miss "spare $name/$pin: input open"
            continue
        }
        set drivers {}
        foreach port [ports_on $net] {
            miss "spare $name/$pin: on net [$net getName] with port $port"
        }
        foreach other [others_on $net $iterm] {
            if {[$other isOutputSignal]} {
                lappend drivers [$other getInst]
            } elseif {![string match ${prefix}_* [[$other getInst] getName]]} {
                miss "spare $name/$pin: on net [$net getName] with [pin_name $other]"
            }
        }
        set driver [lindex $drivers 0]
        if {[llength $drivers] != 1 || ![regexp "^${prefix}_tie(hi|lo)\\d+\$" [$driver getName] -> value]} {
            miss "spare $name/$pin: on net [$net getName], not on a tie of its own group"
        } elseif {$kind eq "sdf" && $value ne "lo"} {
            miss "spare $name/$pin: on a tie-high tie, flop inputs are held low"
        }
    }
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# No spare of the top in the switched region or on its supply
set region [$block findRegion switched]
if {$level eq "guthrie_pdu"} {
    if {$region eq "NULL"} {
        miss "region switched: not in the database"
    } else {
        dict for {name entry} $spares {
            set inst [lindex $entry 0]
            set box [$inst getBBox]
            foreach boundary [$region getBoundaries] {
                if {[$box xMin] < [$boundary xMax] && [$box xMax] > [$boundary xMin]
                    && [$box yMin] < [$boundary yMax] && [$box yMax] > [$boundary yMin]} {
                    miss "spare $name: inside the VDD_SW region"
                }
            }
            set supply [[$inst findITerm VDD] getNet]
            if {$supply ne "NULL" && [$supply getName] eq "VDD_SW"} {
                miss "spare $name: on VDD_SW"
            }
        }
    }
}

# Keep-outs round SRAMs and the lanes' outlines, once the cells are legal
set keep_outs {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set halo [expr {[string match RM_IHPSG13_* [$master getName]] ? round($sram_halo * $dbu) : 0}]
    set box [$inst getBBox]
    lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
if {$placed} {
    dict for {name entry} $spares {
        set box [[lindex $entry 0] getBBox]
        foreach keep_out $keep_outs {
            lassign $keep_out macro x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                miss "spare $name: in the keep-out of $macro"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------

# Bit i of the revision reads the tie that drives its read-data gate. The
# other tie of the pair must stay unloaded beside it for a metal-only flip.
set revision_ties {}
foreach inst [$block getInsts] {
    if {[regexp {^u_registers\.revision_bits\\?\[(\d+)\\?\]\.u_bit\.u_(high|low)$} [$inst getName] -> bit side]} {
        dict set revision_ties $bit $side $inst
    }
}
set revision_count 0
set revision_area 0.0
dict for {bit pair} $revision_ties {
    dict for {side inst} $pair {
        incr revision_count
        set revision_area [expr {$revision_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
}

# Loads of one revision tie, ports by name
proc tie_loads {inst} {
    set output [lindex [signal_iterms $inst] 0]
    if {[$output getNet] eq "NULL"} {
        return {}
    }
    return [concat [others_on [$output getNet] $output] [ports_on [$output getNet]]]
}

# Whether a pin's cell reaches the D pin of a flop, named by a regular
# expression, within a few cells
proc reaches_flop {iterm pattern depth} {
    set frontier [list [$iterm getInst]]
    set seen {}
    for {set step 0} {$step <= $depth && [llength $frontier] > 0} {incr step} {
        set following {}
        foreach inst $frontier {
            foreach output [signal_iterms $inst] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$output getNet] getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set next [$load getInst]
                    if {[string match sg13g2_*df* [[$next getMaster] getName]]} {
                        if {[[$load getMTerm] getName] eq "D" && [regexp $pattern [$next getName]]} {
                            return 1
                        }
                        continue
                    }
                    if {![dict exists $seen [$next getName]] && ![[$next getMaster] isBlock]} {
                        dict set seen [$next getName] 1
                        lappend following $next
                    }
                }
            }
        }
        set frontier $following
    }
    return 0
}

set revision "-"
if {$level ne "guthrie_pdu"} {
    if {$revision_count > 0} {
        miss "revision: $revision_count revision ties in $level, which has no ID register"
    }
} else {
    set revision $::env(SPARE_REVISION)
    set read_value 0
    for {set bit 0} {$bit < 8} {incr bit} {
        if {![dict exists $revision_ties $bit high] || ![dict exists $revision_ties $bit low]} {
            miss "revision bit $bit: tie pair incomplete"
            continue
        }
        set high [dict get $revision_ties $bit high]
        set low  [dict get $revision_ties $bit low]
        if {[[$high getMaster] getName] ne "sg13g2_tiehi" || [[$low getMaster] getName] ne "sg13g2_tielo"} {
            miss "revision bit $bit: masters [[$high getMaster] getName] and [[$low getMaster] getName]"
            continue
        }
        foreach inst [list $high $low] {
            if {![$inst isDoNotTouch]} {
                miss "revision [$inst getName]: not dont_touch"
            }
        }

        set expected [expr {($revision >> $bit) & 1}]
        set used   [expr {$expected ? $high : $low}]
        set unused [expr {$expected ? $low : $high}]
        set used_loads   [tie_loads $used]
        set unused_loads [tie_loads $unused]
        if {[llength [tie_loads $high]] > 0 && [llength [tie_loads $low]] == 0} {
            set read_value [expr {$read_value | (1 << $bit)}]
        }
        if {[llength $unused_loads] > 0} {
            miss "revision [$unused getName]: unused, drives [llength $unused_loads] pins"
        }
        if {[llength $used_loads] != 1} {
            miss "revision [$used getName]: drives [llength $used_loads] pins, not its read-data gate alone"
            continue
        }
        set load [lindex $used_loads 0]
        if {[llength [ports_on [[lindex [signal_iterms $used] 0] getNet]]] > 0} {
            miss "revision [$used getName]: drives port $load"
            continue
        }
        if {![reaches_flop $load "^u_apb_core\\.response_read_data\\\\?\\\[$bit\\\\?\\\]" $read_depth_max]} {
            miss "revision [$used getName]: drives [pin_name $load], which is not in bit $bit's read path"
        }

        # Pair beside the gate, fixed, once detailed placement has put it there
        if {$placed} {
            set gate [$load getInst]
            if {[gap $high $low] > $pair_gap_max} {
                miss [format "revision bit %d: ties %.1f um apart, over %.1f" $bit [gap $high $low] $pair_gap_max]
            }
            foreach inst [list $high $low] {
                if {[gap $inst $gate] > $gate_gap_max} {
                    miss [format "revision %s: %.1f um from %s, over %.1f" [$inst getName] [gap $inst $gate] [$gate getName] $gate_gap_max]
                }
                if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                    miss "revision [$inst getName]: placement [$inst getPlacementStatus], not FIXED"
                }
            }
        }
    }
    if {$read_value != $revision} {
        miss [format "revision: ties read 0x%02x, expected 0x%02x" $read_value $revision]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
    puts "spares FAIL $failure"
}
set rules [expr {$placed ? "placement rules checked" : "placement rules skipped (global placement)"}]
puts [format "spares %s: %d of %d groups, %d cells and %d ties, %.1f um2, %d revision ties (%.1f um2) at %s, %s" \
    $level [dict size $groups] $planned $cells $ties $area $revision_count $revision_area $revision $rules]
if {[llength $failures] > 0} {
    exit 1
}
puts "spares $level: PASS"
