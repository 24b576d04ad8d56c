# ============================================================================
# mmtp.toml : sector top sign-off configuration
# ============================================================================

include        = "signoff/mmtp.limits.toml"
design         = "design.json"
related_clocks = [["core_clk", "ctrl_clk"]]
patience       = 4

[files]
synth = "build/mmtp/synth/mmtp.v"
def   = "build/mmtp/final/mmtp.def"
gds   = "build/mmtp/final/mmtp.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mmtp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mmtp_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "mmtp_tile"
lef  = "build/mmtp_tile/views/mmtp_tile.lef"
gds  = "build/mmtp_tile/final/mmtp_tile.gds"
lib  = { slow = "build/mmtp_tile/views/mmtp_tile_SS.lib", typical = "build/mmtp_tile/views/mmtp_tile_TT.lib", fast = "build/mmtp_tile/views/mmtp_tile_FF.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
