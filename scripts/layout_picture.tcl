# ============================================================================
# layout_picture.tcl
# Small PNG of a placed or routed database
# ============================================================================
# openroad -exit, with DATABASE, PICTURE and optionally PICTURE_WIDTH (pixels)
# in the environment and QT_QPA_PLATFORM=offscreen

read_db $::env(DATABASE)

# The whole die, since a window that never opened has no shape of its own
set die   [[ord::get_db_block] getDieArea]
set scale [ord::dbu_to_microns 1]
set area  [list [expr {[$die xMin] * $scale}] [expr {[$die yMin] * $scale}] \
                [expr {[$die xMax] * $scale}] [expr {[$die yMax] * $scale}]]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 640}]
set resolution [expr {([$die xMax] - [$die xMin]) * $scale / double($width)}]

save_image -area $area -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
