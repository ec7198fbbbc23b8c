# ============================================================================
# export.tcl
# Netlist and estimated parasitics of a placed level
# ============================================================================

# The typical library only gives the units of the kit's wire RC
read_liberty $::env(STA_UNITS_LIBERTY)
read_db $::env(STA_DATABASE)
source $::env(STA_PLATFORM)/setRC.tcl

set out $::env(STA_OUT)
file mkdir $out/layout $out/parasitics
write_verilog $out/layout/final.v

# ----------------------------------------------------------------------------
# Parasitics per corner
# ----------------------------------------------------------------------------

# Each corner's capacitance is scaled through the SPEF's unit, as the
# sign-off extraction does
set nominal $out/parasitics/nominal.spef
estimate_parasitics -placement -spef_file $nominal

set stream [open $nominal]
set text [read $stream]
close $stream
if {[string first "*C_UNIT 1 PF" $text] < 0} {
    error "export: $nominal has no *C_UNIT 1 PF line to scale"
}

foreach {corner scale} $::env(STA_CAPACITANCE_SCALES) {
    set stream [open $out/parasitics/$corner.spef w]
    puts -nonewline $stream [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $stream
}
file delete $nominal
puts "export: [file tail $::env(STA_DATABASE)] to $out"
