include = "signoff/pdu_lane.limits.toml"
design  = "designs/pdu_lane.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pdu_lane.sdc"]

# Scan shift at 40 ns
[[mode]]
name = "shift"
sdc  = ["constraints/pdu_lane.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The lane's share of the top's cycle, derived in the lane's constraints.
# A port takes the first row that matches it, so named rows come first.

# Descriptor stream to the clamps and arbiter, ready back from the grant
[[timing.port]]
name      = "desc_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 6.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Reset and configuration from the power control and register file
[[timing.port]]
name      = "*_enable"
modes     = ["func"]
input_ns  = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "restart"
modes     = ["func"]
input_ns  = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Status to the register file and power control
[[timing.port]]
name      = "*_error"
modes     = ["func"]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "idle"
modes     = ["func"]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "resync"
modes     = ["func"]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Receive stream and scan: the top's TCP budget plus the pin wiring and clamps
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Scan shift: the top's 10 ns plus its wiring and clamps
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The top's TopMetal1 straps run over the lane every 60 um, VDD and VSS in
# turn, and land along the whole length of the lane's upright Metal5 straps
# beneath them (VDD at x = 9.6 + 120k um, VSS at x = 69.6 + 120k um). Each
# strap is fed at points 40 um apart along it.
[power]
sources.VDD = [
    ["Metal5",   9.6,  10.0], ["Metal5",   9.6,  50.0], ["Metal5",   9.6,  90.0], ["Metal5",   9.6, 130.0], ["Metal5",   9.6, 170.0], ["Metal5",   9.6, 210.0],
    ["Metal5",   9.6, 250.0], ["Metal5",   9.6, 290.0], ["Metal5",   9.6, 330.0], ["Metal5",   9.6, 370.0], ["Metal5",   9.6, 410.0],
    ["Metal5", 129.6,  10.0], ["Metal5", 129.6,  50.0], ["Metal5", 129.6,  90.0], ["Metal5", 129.6, 130.0], ["Metal5", 129.6, 170.0], ["Metal5", 129.6, 210.0],
    ["Metal5", 129.6, 250.0], ["Metal5", 129.6, 290.0], ["Metal5", 129.6, 330.0], ["Metal5", 129.6, 370.0], ["Metal5", 129.6, 410.0],
    ["Metal5", 249.6,  10.0], ["Metal5", 249.6,  50.0], ["Metal5", 249.6,  90.0], ["Metal5", 249.6, 130.0], ["Metal5", 249.6, 170.0], ["Metal5", 249.6, 210.0],
    ["Metal5", 249.6, 250.0], ["Metal5", 249.6, 290.0], ["Metal5", 249.6, 330.0], ["Metal5", 249.6, 370.0], ["Metal5", 249.6, 410.0],
    ["Metal5", 369.6,  10.0], ["Metal5", 369.6,  50.0], ["Metal5", 369.6,  90.0], ["Metal5", 369.6, 130.0], ["Metal5", 369.6, 170.0], ["Metal5", 369.6, 210.0],
    ["Metal5", 369.6, 250.0], ["Metal5", 369.6, 290.0], ["Metal5", 369.6, 330.0], ["Metal5", 369.6, 370.0], ["Metal5", 369.6, 410.0],
    ["Metal5", 489.6,  10.0], ["Metal5", 489.6,  50.0], ["Metal5", 489.6,  90.0], ["Metal5", 489.6, 130.0], ["Metal5", 489.6, 170.0], ["Metal5", 489.6, 210.0],
    ["Metal5", 489.6, 250.0], ["Metal5", 489.6, 290.0], ["Metal5", 489.6, 330.0], ["Metal5", 489.6, 370.0], ["Metal5", 489.6, 410.0],
]
sources.VSS = [
    ["Metal5",  69.6,  10.0], ["Metal5",  69.6,  50.0], ["Metal5",  69.6,  90.0], ["Metal5",  69.6, 130.0], ["Metal5",  69.6, 170.0], ["Metal5",  69.6, 210.0],
    ["Metal5",  69.6, 250.0], ["Metal5",  69.6, 290.0], ["Metal5",  69.6, 330.0], ["Metal5",  69.6, 370.0], ["Metal5",  69.6, 410.0],
    ["Metal5", 189.6,  10.0], ["Metal5", 189.6,  50.0], ["Metal5", 189.6,  90.0], ["Metal5", 189.6, 130.0], ["Metal5", 189.6, 170.0], ["Metal5", 189.6, 210.0],
    ["Metal5", 189.6, 250.0], ["Metal5", 189.6, 290.0], ["Metal5", 189.6, 330.0], ["Metal5", 189.6, 370.0], ["Metal5", 189.6, 410.0],
    ["Metal5", 309.6,  10.0], ["Metal5", 309.6,  50.0], ["Metal5", 309.6,  90.0], ["Metal5", 309.6, 130.0], ["Metal5", 309.6, 170.0], ["Metal5", 309.6, 210.0],
    ["Metal5", 309.6, 250.0], ["Metal5", 309.6, 290.0], ["Metal5", 309.6, 330.0], ["Metal5", 309.6, 370.0], ["Metal5", 309.6, 410.0],
    ["Metal5", 429.6,  10.0], ["Metal5", 429.6,  50.0], ["Metal5", 429.6,  90.0], ["Metal5", 429.6, 130.0], ["Metal5", 429.6, 170.0], ["Metal5", 429.6, 210.0],
    ["Metal5", 429.6, 250.0], ["Metal5", 429.6, 290.0], ["Metal5", 429.6, 330.0], ["Metal5", 429.6, 370.0], ["Metal5", 429.6, 410.0],
]

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# Margins of layout revision B, at sign-off with extracted parasitics
# (Guthrie-PDU Specification, section 15)
[[goal]]
figure = "setup_slack_ns"
min    = 0.100

[[goal]]
figure = "hold_slack_ns"
min    = 0.030

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

[files]
synth = "build/pdu_lane/synth.v"
odb   = "build/pdu_lane/final.odb"
gds   = "build/pdu_lane/final.gds"

# ---------------------------------------------------------------------------
# Test
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces every flop by a scan flop and stitches the four chains to these ports after global placement"

# Bit 0 of both descriptor formats is zero (Guthrie-PDU Interface, section 6)
[[allow]]
what   = "constant_output"
names  = ["desc_data[0]"]
reason = "bit 0 of the command and the data descriptor is defined as zero"

# ---------------------------------------------------------------------------
# Memories of the top, simulated by the top's bench
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
