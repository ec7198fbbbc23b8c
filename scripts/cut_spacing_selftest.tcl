# ============================================================================
# cut_spacing_selftest.tcl
# The close-cut search of the ECO (flow/cut_spacing.tcl) on drawn cases
# ============================================================================

# A block of the kit's technology with pairs of nets, each net one Metal1 to
# Metal2 via (Via1_YY). The search must name the nets whose cuts face each
# other across 220 nm (the layout extraction joins them) and no others: cuts
# 230 nm apart, cuts 220 nm apart but offset so that they do not face each
# other, and two cuts of one net.
read_lef $::env(TECH_LEF)
source $::env(FLOW_DIR)/cut_spacing.tcl

set tech  [[ord::get_db] getTech]
set chip  [odb::dbChip_create [ord::get_db] $tech]
set block [odb::dbBlock_create $chip selftest]
set dbu   [$block getDbUnitsPerMicron]
set via   [$tech findVia Via1_YY]
set metal [$tech findLayer Metal2]
$block setDieArea [odb::Rect x 0 0 [expr {100 * $dbu}] [expr {100 * $dbu}]]

proc via_net {block name x y} {
    global via metal
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $net]
    }
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath $metal ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $via
    $encoder end
}

# Cut width 190 nm: centres 410 nm apart leave a gap of 220 nm
set um $dbu
via_net $block facing_a [expr {10 * $um}] [expr {10 * $um}]
via_net $block facing_b [expr {10 * $um + 410 * $um / 1000}] [expr {10 * $um}]
via_net $block apart_a  [expr {20 * $um}] [expr {10 * $um}]
via_net $block apart_b  [expr {20 * $um + 420 * $um / 1000}] [expr {10 * $um}]
via_net $block offset_a [expr {30 * $um}] [expr {10 * $um}]
via_net $block offset_b [expr {30 * $um + 410 * $um / 1000}] [expr {10 * $um + 200 * $um / 1000}]
via_net $block same_a   [expr {40 * $um}] [expr {10 * $um}]
via_net $block same_a   [expr {40 * $um + 410 * $um / 1000}] [expr {10 * $um}]
via_net $block upper_a  [expr {50 * $um}] [expr {10 * $um}]
via_net $block upper_b  [expr {50 * $um}] [expr {10 * $um + 410 * $um / 1000}]

set found [lmap pair [close_cuts $block] {lrange $pair 0 2}]
set expected [list {Via1 facing_a facing_b} {Via1 upper_a upper_b}]
puts "cut spacing selftest: found {$found}, expected {$expected}"
if {[lsort $found] ne [lsort $expected]} {
    puts "cut spacing selftest: FAIL"
    exit 1
}
puts "cut spacing selftest: PASS"
