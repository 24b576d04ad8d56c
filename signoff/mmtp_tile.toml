# ============================================================================
# mmtp_tile.toml : road-finder tile sign-off configuration
# ============================================================================

include = "signoff/mmtp_tile.limits.toml"
design  = "designs/mmtp_tile.json"

[files]
synth = "build/mmtp_tile/synth/mmtp_tile.v"
def   = "build/mmtp_tile/final/mmtp_tile.def"
gds   = "build/mmtp_tile/final/mmtp_tile.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The tile is tested where it stands, in the top, whose tables are SRAMs.
[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mmtp_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mmtp_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets (MMTP Block Specification, section 8.2)
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# The stereo sums are 8 bits wide (MMTP Block Specification, section 2.3)
# and wrap, so bit 8 of each stereo lane's 9-bit offset cannot change a sum and
# its register is removed in synthesis. Lanes 4 to 7 are the stereo lanes.
[[allow]]
what   = "unread_input"
names  = ["bus_offset[44]", "bus_offset[53]", "bus_offset[62]", "bus_offset[71]"]
reason = "bit 8 of a stereo lane's offset; the 8-bit stereo sums wrap, so it changes no result"

# ----------------------------------------------------------------------------
# Power and margins of release 1.3
# ----------------------------------------------------------------------------
# Release 1.3 takes a tenth off the tile's 4.632 mW of release 1.2 on the
# sustained workload, and holds setup and hold above the floors that bind
# the power levers.
[[goal]]
figure = "power_mw"
max    = 4.17

[[goal]]
figure = "setup_slack_ns"
min    = 0.020

[[goal]]
figure = "hold_slack_ns"
min    = 0.010
