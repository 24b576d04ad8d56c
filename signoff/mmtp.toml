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
# Ports the specification's budgets leave to the block
# ----------------------------------------------------------------------------
[[timing.port]]
name    = "*_clk"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name     = "core_rst_n"
modes    = ["func"]
input_ns = [0.0, 0.290]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name     = "ctrl_rst_n"
modes    = ["func"]
input_ns = [0.0, 0.735]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.290]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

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
