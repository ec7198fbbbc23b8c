# ============================================================================
# timing_model.tcl
# write_timing_model's timing model of a routed level at one corner
# ============================================================================

# The model serves the func mode with every lane up, and the chip times
# sw_off with it too. sw_off differs from func only by the clamp register
# held at its clamping value, which removes the arcs through the clamps and
# adds none, so every sw_off port arc is a func arc with the same delay.
# The ports of lanes 2 and 3 stay timed, which errs on the safe side. Scan
# shift is timed from the netlist, the SPEF and the shift constraints.

# One corner a session: with several loaded, every model would get the slow
# corner's clock-to-output and hide hold misses at the chip.
set level  $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)

read_db $::env(VIEWS_DATABASE)
foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# write_timing_model counts an input's driving cell into every arc, and the
# chip then adds its own driver again. The lane's constraints leave the
# driver out under writing_views, and for the top's the command is stubbed
# while they are read.
set ::writing_views 1
set ::clock_tree_built 1
rename set_driving_cell constrained_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename constrained_set_driving_cell set_driving_cell

read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

# write_timing_model sets the derates aside, so the check arcs carry no OCV,
# and it gives each output one clock-to-output arc from its latest path,
# which min analysis uses too. This model is therefore only the start:
# fit_model.py moves its arcs to flat timing's slacks and adds the early
# clock-to-output arcs. The model carries no source latency of its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $::env(VIEWS_OUT)

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# write_timing_model lists the supply ports as plain inputs. They are turned
# into supply pins, as the kit's SRAM views have them, so that the chip's
# tools neither drive nor time them.
set stream [open $::env(VIEWS_OUT)]
set model [read $stream]
close $stream
if {![regexp {\n(\s*nom_voltage\s*:\s*([0-9.]+);\n)} $model -> voltage_line voltage]} {
    error "timing_model: no nom_voltage in $::env(VIEWS_OUT)"
}

set maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set plain "    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
    if {[string first $plain $model] < 0} {
        error "timing_model: supply $name is not a plain input of the model"
    }
    set role [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set supply "    pg_pin(\"$name\") \{\n      pg_type : $role;\n      voltage_name : $name;\n    \}\n"
    set model [string map [list $plain $supply] $model]
    append maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
}
set model [string map [list $voltage_line "$voltage_line$maps"] $model]

set stream [open $::env(VIEWS_OUT) w]
puts -nonewline $stream $model
close $stream
puts "views model $level $corner: [file tail $::env(VIEWS_OUT)], supplies [llength [regexp -all -inline {pg_pin} $model]]"
