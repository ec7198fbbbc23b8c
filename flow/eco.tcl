# ============================================================================
# eco.tcl
# Timing, slew and antenna repair on the routed top
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(LEVEL_DIR)/detail_route.odb
set keep_test_controls 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/tracks.tcl

# test_mode stays at its functional value. Left free, it opens paths that
# no sign-off mode times (pm_clamp_enable into the arbiter, 1.8 ns worse
# than any real path), and repair spends itself there. The scan enable is
# left free so that the shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]

set level_dir $::env(LEVEL_DIR)
set block     [ord::get_db_block]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/incremental.tcl
source $::env(FLOW_DIR)/cut_spacing.tcl
source $::env(FLOW_DIR)/macro_clocks.tcl
set ::macro_diodes [expr {[info exists ::env(MACRO_DIODES)] && $::env(MACRO_DIODES)}]
if {$::macro_diodes} {
    source $::env(FLOW_DIR)/macro_diodes.tcl
}

# sta::max_fanout_violation_count crashes once the SPEF is read, so the
# violators are counted from the report
proc violators {check} {
    sta::redirect_string_begin
    report_check_types $check -violators
    return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}

proc report_figures {label} {
    set setup     [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set tns       [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
    set hold_slow [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]
    set hold_fast [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    puts [format "eco %-8s setup %.3f tns %.3f hold %.3f / %.3f slew %d cap %d fanout %d" \
              $label $setup $tns $hold_slow $hold_fast [violators -max_slew] \
              [violators -max_capacitance] [violators -max_fanout]]
}

# A net keeps its wiring only if its pins and their cells are unchanged
proc destroy_changed_wires {block places pins} {
    set changed [changed_cells $block $places]
    set count 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set name  [$net getName]
        set moved [expr {![dict exists $pins $name]}]
        set terms {}
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            lappend terms $inst_name/[[$iterm getMTerm] getName]
            if {[dict exists $changed $inst_name]} {
                set moved 1
            }
        }
        if {$moved || [lsort $terms] ne [dict get $pins $name]} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "eco destroyed the wiring of $count nets"
}

proc destroy_cell_wires {block inst_names} {
    foreach inst_name $inst_names {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}

proc add_diodes {block} {
    set places [cell_places $block]
    set pins   [net_pins $block]
    if {$::macro_diodes} {
        macro_diodes $block
    }
    repair_antennas -iterations 1 -ratio_margin 10
    set count [legalize_changed $block $places]
    if {$count > 0} {
        destroy_changed_wires $block $places $pins
    }
    return $count
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the change did not touch. The wiring of that pin's cell is destroyed
# and the route is run again. Route13's third round stopped a second time
# on another pin after the first retry, so up to four retries are made, as
# long as each names a pin or net not yet handled.
proc route_eco {block level_dir name} {
    set route_args [list \
        -output_drc $level_dir/${name}_drc.rpt \
        -output_maze $level_dir/${name}_maze.log \
        -droute_end_iter 64 \
        -verbose 1]
    set handled {}
    for {set attempt 0} {1} {incr attempt} {
        if {![catch {detailed_route {*}$route_args} message]} {
            return
        }
        if {$attempt >= 4} {
            error "eco.tcl: detailed route failed after $attempt retries: $message"
        }
        set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
        set text ""
        if {[file exists $log]} {
            set stream [open $log]
            set text [read $stream]
            close $stream
        }
        set cells {}
        foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
            if {"cell [file dirname $pin]" ni $handled} {
                lappend cells [file dirname $pin]
            }
        }
        # The router's connectivity check (DRT-0206) names nets whose pins
        # its wiring does not reach: their wiring is destroyed too
        set nets {}
        foreach {- net} [regexp -all -inline {Error: (\S+) \d+ pins? not visited} $text] {
            if {"net $net" ni $handled} {
                lappend nets $net
            }
        }
        set cells [lsort -unique $cells]
        set nets  [lsort -unique $nets]
        if {[llength $cells] == 0 && [llength $nets] == 0} {
            error "eco.tcl: detailed route failed: $message"
        }
        puts "eco rerouting the nets of $cells and $nets (retry [expr {$attempt + 1}])"
        destroy_cell_wires $block $cells
        foreach net_name $nets {
            set net [$block findNet [string map {\\ {}} $net_name]]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        foreach cell $cells {
            lappend handled "cell $cell"
        }
        foreach net_name $nets {
            lappend handled "net $net_name"
        }
    }
}

proc route_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set stream [open $report]
    set count [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    return $count
}

proc unrouted_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Clock edits
# ----------------------------------------------------------------------------

proc pin_of {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL"
                  && ![string match sg13g2_slgcp_* [$master getName]]}]
}

# Clock slew. The limit is 150 ps at the typical corner, which the ECO does
# not load. Route7 left 154.1 ps at typical on pins that a rule of 0.19 ns
# at slow passed, so typical reads at least 0.81 times slow there. A net
# whose register clock pins exceed 0.17 ns at slow, which keeps 150 ps at
# typical up to a ratio of 0.88, gets a tree buffer (sg13g2_buf_16) at the
# centroid of its far loads (those over half its longest reach away), which
# then drives them.
proc buffer_clock_slew {round} {
    set limit 0.17
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set count 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$net isSpecial]} {
            continue
        }
        set worst 0.0
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match clkload* [$inst getName]]} {
                continue
            }
            if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max_rise])}]
            }
            lappend loads $iterm
        }
        if {$worst <= $limit} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set reach 0
        foreach load $loads {
            lassign [$load getAvgXY] found x y
            set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
        }
        set far {}
        foreach load $loads {
            lassign [$load getAvgXY] found x y
            if {abs($x - $dx) + abs($y - $dy) > 0.5 * $reach} {
                lappend far [list $load $x $y]
            }
        }
        set cx [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]) / $dbu}]
        set cy [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]) / $dbu}]
        incr count
        insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] \
            -load_pins [lmap load $far {pin_of [lindex $load 0]}] -location [list $cx $cy] \
            -buffer_name clkslew_${round}_$count -net_name clknet_slew_${round}_$count
        puts [format "eco clock slew: %s (%.3f ns at slow, reach %.0f um), %d of %d loads behind a new buffer" \
                  [$net getName] $worst [expr {$reach / double($dbu)}] [llength $far] [llength $loads]]
    }
    puts "eco clock slew: $count clock nets buffered"

    # SRAM clock pins over the share of their slew limit that the previous
    # extraction gave (macro_clock_pins) each get a buffer beside them.
    # Route20 signed off the statistics SRAM's B_CLK at 0.354 ns against
    # 0.380 ns at fast, at the end of its hanging buffer's long wire.
    set count 0
    foreach name $::macro_clock_pins {
        set pin [sta::find_pin $name]
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        incr count
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clkslew_${round}_macro_$count -net_name clknet_slew_${round}_macro_$count
        puts "eco clock slew: $name over $::eco_limit_pct% of its slew limit, buffered beside it"
    }
}

# Macro clock pins above the rounds' share of their slew limit
proc macro_clock_slew_pins {} {
    set pins {}
    foreach name [limit_violators -max_slew $::eco_limit_pct] {
        set pin [sta::find_pin $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins $name
        }
    }
    return $pins
}

# Clock gates on port paths. Sign-off holds each register on a port path
# within 0.5 ns of the mean arrival of the clock's registers at every
# corner. The routed tree and the clock slew buffers move them: route13's
# R2T beat gate had its output registers 0.23 ns after the mean at the tree
# stage and 0.51 ns after it at sign-off, behind two clock slew buffers of
# the ECO. Each round therefore takes the gates whose registers lie on port
# paths and, where those registers reach more than 0.3 ns from the mean at
# slow, moves the gate's hanging buffer to the driver that puts their
# midrange on the mean (macro_clocks.tcl). A midrange within 0.015 ns of
# the mean is left: release 1.3's beat gate was left at 0.026 ns off in
# its last round, and its registers spread over 0.765 ns, so it signed off
# at 0.424 ns against revision B's 0.400 ns.
proc correct_port_gates {} {
    set block [ord::get_db_block]
    set ports [data_ports]
    set means [dict create]
    foreach clock [all_clocks] {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival]} {
                lappend arrivals $arrival
            }
        }
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [llength $arrivals] > 0} {
                dict set means [[$bterm getNet] getName] [mean $arrivals]
            }
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {![is_clock_gate $inst]} {
            continue
        }
        set clock  [$inst findITerm CLK]
        set driver [[$clock getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clkmacro_* [[$driver getInst] getName]]} {
            continue
        }
        set buffer [$driver getInst]
        set root [clock_root [$buffer findITerm A]]
        if {$root eq "NULL" || ![dict exists $means [$root getName]]} {
            continue
        }
        set on_port [port_sinks [gated_sinks $inst] $ports]
        if {[llength $on_port] == 0} {
            continue
        }
        set mean_arrival [dict get $means [$root getName]]
        set arrivals [lmap sink $on_port {get_property [iterm_pin $sink] arrival_max_rise}]
        set early [tcl::mathfunc::min {*}$arrivals]
        set late  [tcl::mathfunc::max {*}$arrivals]
        set reach [expr {max($late - $mean_arrival, $mean_arrival - $early)}]
        set error [expr {($early + $late) / 2.0 - $mean_arrival}]
        puts [format "eco port gates: %s, %d registers on port paths at %.3f to %.3f ns, mean %.3f ns" \
                  [$inst getName] [llength $on_port] $early $late $mean_arrival]
        if {$reach <= 0.3 || abs($error) <= 0.015} {
            continue
        }
        lassign [clock_tree [$root getName]] drivers registers
        lassign [$clock getAvgXY] found x y
        set best [move_hanging_buffer $buffer $drivers $x $y \
                      [expr {[get_property [iterm_pin $clock] arrival_max_rise] - $error}]]
        if {$best eq ""} {
            continue
        }
        incr moved
        puts [format "eco port gates: %s moved to %s (%.3f ns), %.3f ns to correct" \
                  [$inst getName] [[[lindex $best 0] getInst] getName] [lindex $best 1] $error]
    }
    puts "eco port gates: $moved gates moved"
}

# Useful skew at the last setup misses. Route13's second round left 21
# endpoints at slow, 0.142 ns at worst (the drain engine's look_stored, the
# decision stage's d_task and d_exp), whose capture clocks arrive 0.25 to
# 0.28 ns before their launch clocks; repair found no move on them and lost
# 9 ps in its third round. Their own outputs had 0.79 to 5.98 ns to spare
# at slow and their inputs 0.34 to 0.71 ns of hold at fast. Such a register
# gets its clock pin behind a chain of sg13g2_buf_4 beside it, one for each
# 0.1 ns that it lacks (three at most), if it stays off port paths, and as
# many as keep 0.2 ns a buffer and 0.1 ns more on its outputs and 0.06 ns
# of hold at fast a buffer at its data input. That hold
# leaves out the register's own loop, which its clock does not change, and
# the scan data input, which is left to hold repair since shift paths carry
# no functional setup: in route14's second round the decision stage's
# d_task registers were left with 0.15 to 0.19 ns of hold, too little for
# the three buffers that they lacked. Release 1.3 kept 0.1 ns of hold
# there, which left d_task[5] at +0.030 ns of setup with 0.150 ns of hold
# and 5.5 ns on its outputs. A trial of revision B's RTL with that rule
# stopped at -0.274 ns, its stage D registers left with 0.11 to 0.15 ns of
# hold, and d_exp[1] left with 0.245 ns on its outputs. The skew now
# spends the hold down to zero, which hold repair then restores in the same
# round. The register's own loop (the ExpCmdSN update for d_exp) keeps its
# setup whatever the clock, so it no longer counts against the outputs.
# The aim is repair's.
proc skew_endpoints {round aim} {
    set ports [data_ports]
    # A search frees the path ends of the one before, so the endpoints and
    # their slacks are copied out first
    set ends {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max $aim] {
        lappend ends [list [sta::sta_to_db_pin [[$path vertex] pin]] [get_property $path slack]]
    }
    set count 0
    set registers 0
    foreach end $ends {
        lassign $end iterm slack
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set inst [$iterm getInst]
        if {![is_register $inst] || [[$iterm getMTerm] getName] ne "D"} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {[is_port_register $clock {*}$ports]} {
            puts "eco useful skew: [$inst getName] left, on a port path"
            continue
        }
        set lack   [expr {$aim - $slack}]
        set name   [$inst getName]
        # The register's own loop keeps its setup whatever its clock, so
        # only paths to other registers count against its outputs
        set outputs 1e9
        foreach launch [find_timing_paths -from [pin_of $clock] -path_delay max -corner slow \
                            -group_path_count 20 -endpoint_path_count 1] {
            set end [sta::sta_to_db_pin [[$launch vertex] pin]]
            if {$end ne "NULL" && $end ne "" && [$end getInst] eq $inst} {
                continue
            }
            set outputs [expr {min($outputs, [get_property $launch slack])}]
        }
        # A register's own loop through its enable multiplexer keeps its hold
        # whatever its clock, so only other startpoints count
        set own [get_full_name [pin_of $clock]]
        set hold 1e9
        foreach early [find_timing_paths -to [pin_of $iterm] -path_delay min -corner fast \
                           -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint] {
            if {[get_full_name [get_property $early startpoint]] ne $own} {
                set hold [expr {min($hold, [get_property $early slack])}]
            }
        }
        set stages [expr {min(3, int(ceil($lack / 0.1)),
                              int(floor(($outputs - 0.1) / 0.2)), int(floor($hold / 0.06)))}]
        if {$stages < 1} {
            puts [format "eco useful skew: %s (%.3f ns) left, outputs %.3f ns, hold %.3f ns at fast" $name $slack $outputs $hold]
            continue
        }
        lassign [$inst getLocation] x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        for {set stage 0} {$stage < $stages} {incr stage} {
            incr count
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [pin_of $clock]] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clkskew_${round}_$count -net_name clknet_skew_${round}_$count
        }
        incr registers
        puts [format "eco useful skew: %s (%.3f ns) behind %d buffers, outputs %.3f ns, hold %.3f ns" \
                  $name $slack $stages $outputs $hold]
    }
    puts "eco useful skew: $registers registers, $count buffers"
}

# ----------------------------------------------------------------------------
# Slew and load limits
# ----------------------------------------------------------------------------

# Pins above a share of their slew or capacitance limit, read from the
# timer's full list, as the sign-off names them. Release 1.3 met every
# limit in the ECO's last round, but six sg13g2_buf_1 drivers of global
# placement came back from extraction at 270 to 299 fF against 300 fF,
# since their routes detour round the SRAM rows at 2.3 times their
# estimates. Revision B holds every pin to 90% at sign-off, so the rounds
# act on pins above 85%.
set ::eco_limit_pct 85.0
proc limit_violators {check {pct 100.0}} {
    sta::redirect_string_begin
    report_check_types $check -max_count 100000000 -digits 6 -no_line_splits
    set pins {}
    foreach line [split [sta::redirect_string_end] \n] {
        if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \((MET|VIOLATED)\)$} $line - name limit value]} {
            if {$limit > 0.0 && 100.0 * $value / $limit > $pct} {
                lappend pins $name
            }
        }
    }
    return [lsort -unique $pins]
}

# Design repair judges a net from its Steiner tree, so a net that routes
# round an SRAM row and breaks a limit only by its routed length is left
# as it is: on route5, the statistics SRAM's address inputs read up to
# 1.224 ns of slew against the SRAM's 0.6 ns. After design repair, each
# load pin still over its slew limit gets a buffer (sg13g2_buf_4) beside
# it, whose own input may take a slower slew (2.5 ns in Liberty); each
# driver still over its capacitance limit gets one beside it, which then
# drives its loads and their wire (1.2 pF allowed).
proc buffer_limits {round} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set count 0
    foreach name [limit_violators -max_slew $::eco_limit_pct] {
        set pin [sta::find_pin $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        incr count
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name slew_${round}_$count -net_name net_slew_${round}_$count
        puts "eco limits: $name over $::eco_limit_pct% of its slew limit, buffered beside it"
    }
    foreach name [limit_violators -max_capacitance $::eco_limit_pct] {
        set pin [sta::find_pin $name]
        if {$pin eq "" || [get_property $pin direction] ne "output"} {
            continue
        }
        set driver [sta::sta_to_db_pin $pin]
        if {$driver eq "NULL" || [$driver getNet] eq "NULL" || [[$driver getNet] getSigType] eq "CLOCK"} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set loads {}
        foreach iterm [[$driver getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [pin_of $iterm]
            }
        }

        # A driver of ports alone has no loads to move behind a buffer. In
        # route22 the port buffer of tcp_r2t_data[59] (sg13g2_buf_1, 300 fF)
        # drove 0.31 pF, 990 um to its west-edge pin, so it is swapped for
        # an sg13g2_buf_4 (1.2 pF).
        if {[llength $loads] == 0} {
            set inst [$driver getInst]
            if {[string match sg13g2_buf_1 [[$inst getMaster] getName]]} {
                $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
                incr count
                puts "eco limits: $name over $::eco_limit_pct% of its capacitance limit, drives ports alone, now sg13g2_buf_4"
            } else {
                puts "eco limits: $name over $::eco_limit_pct% of its capacitance limit, drives ports alone, left as [[$inst getMaster] getName]"
            }
            continue
        }
        incr count
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $loads \
            -location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] \
            -buffer_name load_${round}_$count -net_name net_load_${round}_$count
        puts "eco limits: $name over $::eco_limit_pct% of its capacitance limit, its [llength $loads] loads behind a new buffer beside it"
    }
    puts "eco limits: $count buffers"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extraction rewrites the wiring that it reads, and the router then stops
# on non-orthogonal wires (DRT-1010). The routed database is therefore
# extracted by a session of its own, as in the final stage, and this one
# reads the result. Slow and fast take the nominal capacitance 12% above
# and below it, as the final stage does.
proc read_extracted {level_dir database} {
    file mkdir $level_dir/eco_parasitics
    set extract [open $level_dir/eco_parasitics/extract.tcl w]
    puts $extract [join [list \
        "set ::clock_tree_built 1" \
        "set stage_input $database" \
        "source $::env(FLOW_DIR)/load.tcl" \
        "define_process_corner -ext_model_index 0 X" \
        "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules" \
        "write_spef $level_dir/eco_parasitics/typ.spef"] \n]
    close $extract
    file delete -force $level_dir/eco_parasitics/typ.spef
    exec $::env(OPENROAD_EXE) -exit -no_init -threads 4 -no_splash $level_dir/eco_parasitics/extract.tcl \
        > $level_dir/eco_parasitics/extract.log 2>@1
    set nominal [open $level_dir/eco_parasitics/typ.spef]
    set text [read $nominal]
    close $nominal
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set spef [open $level_dir/eco_parasitics/$corner.spef w]
        puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $spef
        read_spef -corner $corner $level_dir/eco_parasitics/$corner.spef
    }
}

proc report_paths {} {
    report_checks -path_delay max -corner slow -group_path_count 10 -format end
    report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -corner fast -group_path_count 10 -format end
    report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
}

proc eco_worst {scene min_max} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $min_max]]
}

# Nets that repair adds or changes are estimated from placement, the rest
# keep their extracted parasitics. Estimates from global routes stop
# repair (RSZ-0074, a route that reaches one pin of several), so they are
# not used. The estimate takes resistance and capacitance per micron of
# the routed top's own extraction (route4: two-pin nets over 100 um carry
# 1.0 ohm and 0.191 fF a micron of their bounding box at the nominal
# corner), in place of the kit's 2.07 ohm and 0.173 fF, with the same 12%
# on capacitance at slow and fast as the extracted parasitics.
foreach {corner scale} {slow 1.12 fast 0.88} {
    set_wire_rc -corner $corner -signal -resistance 1.0e-3 -capacitance [expr {1.91e-4 * $scale}]
}

read_extracted $level_dir $stage_input
set ::macro_clock_pins [macro_clock_slew_pins]
report_figures routed
report_paths

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# A round repairs on the extracted parasitics, routes the changed nets and
# extracts again. Nets that repair changes are estimated as straight
# Steiner trees, but the SRAMs block Metal1 to Metal4, so a net that
# crosses an SRAM sandwich routes round it and comes back longer than its
# estimate. The next round sees those nets as routed. A round is judged by
# its extracted setup and hold misses added together, and is kept only
# when it gains on the best round before it: route8's second round read
# -0.771 ns of setup after the first's -0.556 ns. Each round is saved, so
# that the best one becomes the stage's database, filled by a session of
# its own when it is not the last. A round whose detailed route fails is
# dropped in the same way once an earlier round is kept. Rounds stop when
# setup and hold meet their goals below and no pin is above 90% of its
# slew or capacitance limit, when a round gains less than 20 ps, or after
# ECO_ROUNDS rounds. The first
# round is always kept, since the routed input has no hold repair. A pin
# above 90% of its limit counts as 0.1 ns of miss: a rebuild of release
# 1.1 on another machine met setup and hold in its first round, stopped
# there, and kept three drivers at 311 fF against 300 fF at slow, whose
# routes came back longer than their estimates.
# The goals are revision B's margins, 0.100 ns of setup and 0.030 ns of
# hold, with what a rebuild on another machine can take: release 1.1's
# rebuild there moved the sign-off's setup in func and sw_off by up to
# 0.015 ns and hold by up to 0.004 ns at fast. Release 1.3's last round
# stopped at its goal of 0.03 ns and signed off at 0.030 ns.
set ::eco_setup_goal 0.13
set ::eco_hold_goal  0.04
proc round_score {setup hold limits} {
    return [expr {min($setup - $::eco_setup_goal, 0.0) + min($hold - $::eco_hold_goal, 0.0) - 0.1 * $limits}]
}
set max_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
set_dont_use [get_lib_cells */sg13g2_buf_1]
if {[info exists ::env(REPAIR_MAX_TRANSITION)]} {
    set_max_transition $::env(REPAIR_MAX_TRANSITION) [current_design]
}
# Setup repair aims above the flow's margin by what extraction has taken
# back from its estimate, since changed nets route longer than their
# Steiner trees: on route4's detailed route, rounds that repair estimated
# at -0.513 and -0.026 ns extracted at -0.618 and -0.101 ns (route5 and
# route6), 75 to 105 ps worse. With the reset and lane fixes in the RTL,
# rounds that estimated +0.151 to +0.154 ns extracted at -0.547, -0.186
# and -0.075 ns in two runs, 0.23 to 0.70 ns worse, so the aim is 0.30 ns
# above the margin.
set setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + 0.30}]
# Hold repair aims above the flow's margin for the same reason. A hold
# buffer that takes a register's other loads off its output leaves the
# violating pin on a changed net, whose estimate then carries more
# capacitance than its route: on route9, rounds 1 and 2 estimated +0.044
# and +0.050 ns at fast and extracted -0.007 and -0.008 ns on the same
# scan data input (u_sequencer.u_free_map.free_bits[39]), 51 to 58 ps
# apart. The aim is 60 ps above the margin.
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 0.06}]
set eco_round 0
set antennas 0
set drc_report ""
set best_round 0
set best_score 0.0
remove_fillers
while {1} {
    incr eco_round
    set places [cell_places $block]
    set pins   [net_pins $block]

    # Repair. A round whose repair stops on an error is dropped like one
    # whose route fails: route21's third round stopped in repair_timing
    # on RSZ-0074 (no tree from the global routes of a net) and took the
    # stage down with the two rounds before it.
    set failed [catch {
        global_route -start_incremental
        est::set_parasitics_src placement

        buffer_clock_slew $eco_round
        correct_port_gates
        repair_design -slew_margin 20 -cap_margin 20
        report_figures design

        # Removing a buffer merges two routed nets, which the incremental global
        # route cannot do on stored guides (GRT-0703)
        repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
        report_figures setup
        skew_endpoints $eco_round $setup_margin
        report_figures skew
        repair_timing -hold -hold_margin $hold_margin
        report_figures hold

        # Sizing for setup and the hold buffers leave a few new slew and load misses
        repair_design -slew_margin 20 -cap_margin 20
        report_figures design
        buffer_limits $eco_round
        report_figures limits

        legalize_changed $block $places
        destroy_changed_wires $block $places $pins
        global_route -end_incremental -congestion_report_file $level_dir/eco_congestion.rpt
        report_figures placed
        report_checks -path_delay max -corner slow -group_path_count 10 -format end
        report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
        report_checks -path_delay min -corner fast -format end

        # Nets that broke the antenna rule before the change get their diodes
        # now, so that one detailed route serves both
        add_diodes $block
    } message]

    # Detailed route, then up to three antenna rounds
    set name eco_route_r$eco_round
    set close_left 0
    if {!$failed} {
        set failed [catch {
            route_eco $block $level_dir $name
            set drc_report $level_dir/${name}_drc.rpt
            set diode_round 0
            while {[check_antennas -report_file $level_dir/${name}_antenna_$diode_round.rpt] > 0 && $diode_round < 3} {
                if {[add_diodes $block] == 0} {
                    break
                }
                incr diode_round
                route_eco $block $level_dir ${name}_$diode_round
                set drc_report $level_dir/${name}_${diode_round}_drc.rpt
            }
            # Cuts that layout extraction would join (cut_spacing.tcl): both
            # nets of each pair are routed again, once
            set pairs [close_cuts $block]
            puts "eco round $eco_round: [llength $pairs] pairs of close cuts"
            if {[llength $pairs] > 0} {
                foreach pair $pairs {
                    puts "eco close cuts: $pair"
                    foreach net_name [lrange $pair 1 2] {
                        set net [$block findNet $net_name]
                        if {[$net getWire] ne "NULL"} {
                            odb::dbWire_destroy [$net getWire]
                        }
                    }
                }
                route_eco $block $level_dir ${name}_cuts
                set drc_report $level_dir/${name}_cuts_drc.rpt
                set close_left [llength [close_cuts $block]]
                puts "eco round $eco_round: $close_left pairs of close cuts after routing them again"
            }
        } message]
    }
    if {!$failed} {
        set antennas [check_antennas -report_file $level_dir/eco_antenna.rpt]
        set violations [route_violations $drc_report]
        if {$violations > 0} {
            set failed 1
            set message "$violations violations"
        }
    }
    if {$failed} {
        if {$best_round == 0} {
            write_db $level_dir/eco_failed.odb
            error "eco.tcl: round $eco_round failed: $message"
        }
        puts "eco round $eco_round failed ($message) and is not kept"
        break
    }

    # The round's result as extracted
    write_db $level_dir/eco_round.odb
    read_extracted $level_dir $level_dir/eco_round.odb
    set ::macro_clock_pins [macro_clock_slew_pins]
    report_figures round$eco_round
    report_paths
    set setup [eco_worst slow max]
    set hold  [expr {min([eco_worst slow min], [eco_worst fast min])}]
    set limits [expr {[llength [limit_violators -max_slew 90.0]] + [llength [limit_violators -max_capacitance 90.0]]}]
    set score [round_score $setup $hold $limits]
    puts [format "eco round %d setup %.3f hold %.3f limits %d score %.3f antennas %d" $eco_round $setup $hold $limits $score $antennas]
    set gain [expr {$score - $best_score}]
    if {$best_round == 0 || $gain > 0} {
        file rename -force $level_dir/eco_round.odb $level_dir/eco_best.odb
        set best_round      $eco_round
        set best_score      $score
        set best_violations $violations
        set best_unrouted   [unrouted_nets $block]
        set best_antennas   $antennas
        set best_close      $close_left
        report_design_area
        report_wns -digits 3
        report_tns -digits 3
        report_worst_slack -min -digits 3
        report_check_types -max_slew -max_capacitance -max_fanout -violators
        report_figures final
    } else {
        puts [format "eco round %d loses %.3f ns against round %d and is not kept" $eco_round [expr {-$gain}] $best_round]
        file delete $level_dir/eco_round.odb
        break
    }
    if {($setup >= $::eco_setup_goal && $hold >= $::eco_hold_goal && $limits == 0) || $eco_round >= $max_rounds || ($eco_round > 1 && $gain < 0.020)} {
        break
    }
}

# ----------------------------------------------------------------------------
# Checks of the kept round
# ----------------------------------------------------------------------------

puts "eco route violations $best_violations unrouted $best_unrouted antennas $best_antennas close cuts $best_close rounds $eco_round kept $best_round"

# A failed route is kept for inspection under its own name
if {$best_violations > 0 || $best_unrouted > 0} {
    file rename -force $level_dir/eco_best.odb $level_dir/eco_failed.odb
    error "eco.tcl: detailed route left $best_violations violations and $best_unrouted unrouted nets"
}

# Fill. The last round is in this session; an earlier kept round is read
# and filled by a session of its own.
if {$best_round == $eco_round} {
    source $::env(FLOW_DIR)/spare_count.tcl
    filler_placement $::env(FLOW_FILL_CELLS)
    global_connect
    check_placement -verbose
    write_db $level_dir/eco.odb
    file delete $level_dir/eco_best.odb
} else {
    set fill [open $level_dir/eco_fill.tcl w]
    puts $fill [join [list \
        "set ::clock_tree_built 1" \
        "set stage_input $level_dir/eco_best.odb" \
        "source $::env(FLOW_DIR)/load.tcl" \
        "source $::env(FLOW_DIR)/spare_count.tcl" \
        "filler_placement {$::env(FLOW_FILL_CELLS)}" \
        "global_connect" \
        "check_placement -verbose" \
        "write_db $level_dir/eco.odb"] \n]
    close $fill
    file delete -force $level_dir/eco.odb
    exec $::env(OPENROAD_EXE) -exit -no_init -threads 4 -no_splash $level_dir/eco_fill.tcl \
        > $level_dir/eco_fill.log 2>@1
    if {![file exists $level_dir/eco.odb]} {
        error "eco.tcl: filling round $best_round's database failed (eco_fill.log)"
    }
    file delete $level_dir/eco_best.odb
}
