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
# Receive stream: the top's TCP budget plus the pin wiring and clamps.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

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

# Scan shift: the top's 10 ns plus its wiring and clamps
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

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

# ---------------------------------------------------------------------------
# Memories of the top, simulated by the top's bench
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
