include = "signoff/guthrie_pdu.limits.toml"
design  = "designs/guthrie_pdu.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# All lanes up
[[mode]]
name = "func"
sdc  = ["constraints/guthrie_pdu.sdc"]

# Lanes 2 and 3 unpowered, their clamp held by case analysis
[[mode]]
name = "sw_off"
sdc  = ["constraints/guthrie_pdu.sdc"]

# Scan shift at 40 ns on both clocks
[[mode]]
name = "shift"
sdc  = ["constraints/guthrie_pdu.sdc"]

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The supply taps that the chip's top fixes: 30 x 30 um TopMetal2 pins
# centred 15 um inside the die edge of 2,870.88 x 1,935.36 um
[power]
sources.VDD = [["TopMetal2", 897.15, 15.00], ["TopMetal2", 897.15, 1920.36], ["TopMetal2", 1973.73, 15.00], ["TopMetal2", 1973.73, 1920.36]]
sources.VDD_SW = [["TopMetal2", 60.00, 15.00], ["TopMetal2", 180.00, 15.00], ["TopMetal2", 300.00, 15.00], ["TopMetal2", 420.00, 15.00]]
sources.VSS = [["TopMetal2", 240.00, 15.00], ["TopMetal2", 358.86, 1920.36], ["TopMetal2", 1435.44, 15.00], ["TopMetal2", 1435.44, 1920.36], ["TopMetal2", 2512.02, 15.00], ["TopMetal2", 2512.02, 1920.36]]

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# Power target of release 1.2: the workload's power at typical, the four
# lanes included, 16% below release 1.1's 71.65 mW (Guthrie-PDU
# Specification, section 11.2)
[[goal]]
figure = "power_mw"
max    = 60.0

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

# The level's build folder, which -D level_dir=... points at another build
[vars]
level_dir = "build/guthrie_pdu"

[files]
synth = "$level_dir/synth.v"
odb   = "$level_dir/final.odb"
gds   = "$level_dir/final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "pdu_lane"
lef  = "build/pdu_lane/views/pdu_lane.lef"
gds  = "build/pdu_lane/final.gds"
lib  = { slow = "build/pdu_lane/views/pdu_lane_slow.lib", typical = "build/pdu_lane/views/pdu_lane_typ.lib", fast = "build/pdu_lane/views/pdu_lane_fast.lib" }

# ---------------------------------------------------------------------------
# Test
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces every flop by a scan flop and stitches chains 16 to 30 to these ports after global placement"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

# A lane takes no PDU with a DataSegmentLength of 2^20 or more
# (Guthrie-PDU Interface, section 3.2)
[[allow]]
what   = "constant_output"
names  = ["dma_place_data[28]", "dma_place_data[29]", "dma_place_data[30]", "dma_place_data[31]"]
reason = "LENGTH bits 23 to 20 are zero because longer PDUs are resynchronised in the lane"

# Registers are 32-bit words (Guthrie-PDU Interface, section 1)
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB address is a byte address of 32-bit registers, so bits 1 to 0 are ignored"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func", "sw_off"]
reason = "outside pins, asserted asynchronously and released through reset_sync in each clock domain"

[[crossing]]
scheme = "synchroniser"
from   = ["*.request", "*.acknowledge_n"]
reason = "APB request (pclk to clk) and acknowledge (clk to pclk) levels of the four-phase handshake, each into a sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["*.request_address", "*.request_write", "*.request_write_data", "*.response_read_data", "*.response_error"]
reason = "address, direction and write data are held in pclk registers while the request is up; read data and error are held in core registers until the acknowledge"
