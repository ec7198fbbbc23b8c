# ============================================================================
# instances.tcl
# Instance outlines of a database, for the antenna report
# ============================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set stream [open $::env(INSTANCES) w]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $stream [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}
close $stream
puts "instances: [llength [$block getInsts]] written"
