# ============================================================================
# mmtp_plane_off.toml : plane-off ECO of the sector top
# ============================================================================

include        = "signoff/mmtp.limits.toml"
design         = "$eco/src/design.json"
related_clocks = [["core_clk", "ctrl_clk"]]
patience       = 4

[vars]
eco = "build/plane_off"

# The patched top as synthesized is the reference of equivalence, and the
# ECO's layout is judged in full.
[files]
synth = "$eco/synth/mmtp.v"
def   = "$eco/final/mmtp.def"
gds   = "$eco/final/mmtp.gds"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------
# The routed top of release 1.1, rebuilt by make from the frozen scripts.
# Only the ECO's own cells may be new, and no start cell may move.
[frozen]
start  = "build/mmtp/final/mmtp.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "eco_plane_off_*",
    "u_control.u_regs.plane_off_q*",
    "u_plane_off_relay.out_value*",
]
reason = "eco_plane_off_* are the ECO's logic, repeaters, clock leaf buffers and hold buffers; the field registers u_control.u_regs.plane_off_q and the relay registers u_plane_off_relay.out_value keep the patched synthesis netlist's names, so that equivalence matches them, and are new sinks of the clock tree"

# The start's fill removed under the new cells (FILLER_*) is not listed:
# sign-off compares no physical cell, and an entry for it fails as one that
# matches no change. The new fill carries the ECO's prefix all the same.

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------
# From the estimate of 80 to 120 cells, fill apart (sign-off counts no
# physical cell among the added ones). About 170 nets are new or change
# pins, and the detailed router moves up to three neighbours of each to
# make room: the first bound of 300, for the changed nets alone, was
# missed with 647 rerouted nets (run P1).
[[goal]]
figure = "cells_added"
min    = 80
max    = 120

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 700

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

# The tile's view carries the arcs of its scan inputs, for the shift mode.
# Inside the view the chain heads' scan muxes cannot be seen, so in the
# functional mode the false-pathed scan inputs reach these pins as an
# asynchronous input.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_tile_*.scan_in"]
modes  = ["func"]
reason = "tile chain heads: scan_en at 0 holds every scan mux on its data input in functional mode, and shift mode times scan_in against core_clk with its budget"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# Only the low four bits of the crossing number reach the segment word, and
# the control port ignores the two low address bits (MMTP Interface,
# sections 1 and 3; MMTP Block Specification, section 2.4).
[[allow]]
what   = "unread_input"
names  = ["hit_bc_id[4]", "hit_bc_id[5]", "hit_bc_id[6]", "hit_bc_id[7]", "hit_bc_id[8]", "hit_bc_id[9]",
          "hit_bc_id[10]", "hit_bc_id[11]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the segment word carries crossing bits [3:0] only, and register accesses are word-aligned"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The workload is the testbench's sustained run (+test=workload), sign-off's
# default. The supplies are fed at the bumps, not over every strap: each
# rail's bumps stand on a 50 um grid, with rows of the two rails alternating
# 25 um apart, and each 16 um bump pad feeds its rail's M9 strap at five
# points. The SRAMs' 2.0 mW each comes from the specification's limits; each
# tile counts with its own sign-off run's power.
[power]
# --- begin: generated by flow/bump_sources.py from build/mmtp/final/mmtp.def; do not edit
# VDD: 42 bumps
sources.VDD = [
    ["M9", 7.48, 2.0],
    ["M9", 7.48, 6.0],
    ["M9", 7.48, 10.0],
    ["M9", 7.48, 14.0],
    ["M9", 7.48, 18.0],
    ["M9", 7.48, 52.0],
    ["M9", 7.48, 56.0],
    ["M9", 7.48, 60.0],
    ["M9", 7.48, 64.0],
    ["M9", 7.48, 68.0],
    ["M9", 7.48, 102.0],
    ["M9", 7.48, 106.0],
    ["M9", 7.48, 110.0],
    ["M9", 7.48, 114.0],
    ["M9", 7.48, 118.0],
    ["M9", 7.48, 152.0],
    ["M9", 7.48, 156.0],
    ["M9", 7.48, 160.0],
    ["M9", 7.48, 164.0],
    ["M9", 7.48, 168.0],
    ["M9", 7.48, 202.0],
    ["M9", 7.48, 206.0],
    ["M9", 7.48, 210.0],
    ["M9", 7.48, 214.0],
    ["M9", 7.48, 218.0],
    ["M9", 57.48, 2.0],
    ["M9", 57.48, 6.0],
    ["M9", 57.48, 10.0],
    ["M9", 57.48, 14.0],
    ["M9", 57.48, 18.0],
    ["M9", 57.48, 52.0],
    ["M9", 57.48, 56.0],
    ["M9", 57.48, 60.0],
    ["M9", 57.48, 64.0],
    ["M9", 57.48, 68.0],
    ["M9", 57.48, 102.0],
    ["M9", 57.48, 106.0],
    ["M9", 57.48, 110.0],
    ["M9", 57.48, 114.0],
    ["M9", 57.48, 118.0],
    ["M9", 57.48, 152.0],
    ["M9", 57.48, 156.0],
    ["M9", 57.48, 160.0],
    ["M9", 57.48, 164.0],
    ["M9", 57.48, 168.0],
    ["M9", 57.48, 202.0],
    ["M9", 57.48, 206.0],
    ["M9", 57.48, 210.0],
    ["M9", 57.48, 214.0],
    ["M9", 57.48, 218.0],
    ["M9", 107.48, 2.0],
    ["M9", 107.48, 6.0],
    ["M9", 107.48, 10.0],
    ["M9", 107.48, 14.0],
    ["M9", 107.48, 18.0],
    ["M9", 107.48, 52.0],
    ["M9", 107.48, 56.0],
    ["M9", 107.48, 60.0],
    ["M9", 107.48, 64.0],
    ["M9", 107.48, 68.0],
    ["M9", 107.48, 102.0],
    ["M9", 107.48, 106.0],
    ["M9", 107.48, 110.0],
    ["M9", 107.48, 114.0],
    ["M9", 107.48, 118.0],
    ["M9", 107.48, 152.0],
    ["M9", 107.48, 156.0],
    ["M9", 107.48, 160.0],
    ["M9", 107.48, 164.0],
    ["M9", 107.48, 168.0],
    ["M9", 107.48, 202.0],
    ["M9", 107.48, 206.0],
    ["M9", 107.48, 210.0],
    ["M9", 107.48, 214.0],
    ["M9", 107.48, 218.0],
    ["M9", 157.48, 2.0],
    ["M9", 157.48, 6.0],
    ["M9", 157.48, 10.0],
    ["M9", 157.48, 14.0],
    ["M9", 157.48, 18.0],
    ["M9", 157.48, 52.0],
    ["M9", 157.48, 56.0],
    ["M9", 157.48, 60.0],
    ["M9", 157.48, 64.0],
    ["M9", 157.48, 68.0],
    ["M9", 157.48, 102.0],
    ["M9", 157.48, 106.0],
    ["M9", 157.48, 110.0],
    ["M9", 157.48, 114.0],
    ["M9", 157.48, 118.0],
    ["M9", 157.48, 152.0],
    ["M9", 157.48, 156.0],
    ["M9", 157.48, 160.0],
    ["M9", 157.48, 164.0],
    ["M9", 157.48, 168.0],
    ["M9", 157.48, 202.0],
    ["M9", 157.48, 206.0],
    ["M9", 157.48, 210.0],
    ["M9", 157.48, 214.0],
    ["M9", 157.48, 218.0],
    ["M9", 207.48, 2.0],
    ["M9", 207.48, 6.0],
    ["M9", 207.48, 10.0],
    ["M9", 207.48, 14.0],
    ["M9", 207.48, 18.0],
    ["M9", 207.48, 52.0],
    ["M9", 207.48, 56.0],
    ["M9", 207.48, 60.0],
    ["M9", 207.48, 64.0],
    ["M9", 207.48, 68.0],
    ["M9", 207.48, 102.0],
    ["M9", 207.48, 106.0],
    ["M9", 207.48, 110.0],
    ["M9", 207.48, 114.0],
    ["M9", 207.48, 118.0],
    ["M9", 207.48, 152.0],
    ["M9", 207.48, 156.0],
    ["M9", 207.48, 160.0],
    ["M9", 207.48, 164.0],
    ["M9", 207.48, 168.0],
    ["M9", 207.48, 202.0],
    ["M9", 207.48, 206.0],
    ["M9", 207.48, 210.0],
    ["M9", 207.48, 214.0],
    ["M9", 207.48, 218.0],
    ["M9", 257.48, 2.0],
    ["M9", 257.48, 6.0],
    ["M9", 257.48, 10.0],
    ["M9", 257.48, 14.0],
    ["M9", 257.48, 18.0],
    ["M9", 257.48, 52.0],
    ["M9", 257.48, 56.0],
    ["M9", 257.48, 60.0],
    ["M9", 257.48, 64.0],
    ["M9", 257.48, 68.0],
    ["M9", 257.48, 102.0],
    ["M9", 257.48, 106.0],
    ["M9", 257.48, 110.0],
    ["M9", 257.48, 114.0],
    ["M9", 257.48, 118.0],
    ["M9", 257.48, 152.0],
    ["M9", 257.48, 156.0],
    ["M9", 257.48, 160.0],
    ["M9", 257.48, 164.0],
    ["M9", 257.48, 168.0],
    ["M9", 257.48, 202.0],
    ["M9", 257.48, 206.0],
    ["M9", 257.48, 210.0],
    ["M9", 257.48, 214.0],
    ["M9", 257.48, 218.0],
    ["M9", 307.48, 102.0],
    ["M9", 307.48, 106.0],
    ["M9", 307.48, 110.0],
    ["M9", 307.48, 114.0],
    ["M9", 307.48, 118.0],
    ["M9", 307.48, 152.0],
    ["M9", 307.48, 156.0],
    ["M9", 307.48, 160.0],
    ["M9", 307.48, 164.0],
    ["M9", 307.48, 168.0],
    ["M9", 307.48, 202.0],
    ["M9", 307.48, 206.0],
    ["M9", 307.48, 210.0],
    ["M9", 307.48, 214.0],
    ["M9", 307.48, 218.0],
    ["M9", 357.48, 102.0],
    ["M9", 357.48, 106.0],
    ["M9", 357.48, 110.0],
    ["M9", 357.48, 114.0],
    ["M9", 357.48, 118.0],
    ["M9", 357.48, 152.0],
    ["M9", 357.48, 156.0],
    ["M9", 357.48, 160.0],
    ["M9", 357.48, 164.0],
    ["M9", 357.48, 168.0],
    ["M9", 357.48, 202.0],
    ["M9", 357.48, 206.0],
    ["M9", 357.48, 210.0],
    ["M9", 357.48, 214.0],
    ["M9", 357.48, 218.0],
    ["M9", 407.48, 102.0],
    ["M9", 407.48, 106.0],
    ["M9", 407.48, 110.0],
    ["M9", 407.48, 114.0],
    ["M9", 407.48, 118.0],
    ["M9", 407.48, 152.0],
    ["M9", 407.48, 156.0],
    ["M9", 407.48, 160.0],
    ["M9", 407.48, 164.0],
    ["M9", 407.48, 168.0],
    ["M9", 407.48, 202.0],
    ["M9", 407.48, 206.0],
    ["M9", 407.48, 210.0],
    ["M9", 407.48, 214.0],
    ["M9", 407.48, 218.0],
    ["M9", 457.48, 102.0],
    ["M9", 457.48, 106.0],
    ["M9", 457.48, 110.0],
    ["M9", 457.48, 114.0],
    ["M9", 457.48, 118.0],
    ["M9", 457.48, 152.0],
    ["M9", 457.48, 156.0],
    ["M9", 457.48, 160.0],
    ["M9", 457.48, 164.0],
    ["M9", 457.48, 168.0],
    ["M9", 457.48, 202.0],
    ["M9", 457.48, 206.0],
    ["M9", 457.48, 210.0],
    ["M9", 457.48, 214.0],
    ["M9", 457.48, 218.0],
]
# VSS: 42 bumps
sources.VSS = [
    ["M9", 4.08, 27.0],
    ["M9", 4.08, 31.0],
    ["M9", 4.08, 35.0],
    ["M9", 4.08, 39.0],
    ["M9", 4.08, 43.0],
    ["M9", 4.08, 77.0],
    ["M9", 4.08, 81.0],
    ["M9", 4.08, 85.0],
    ["M9", 4.08, 89.0],
    ["M9", 4.08, 93.0],
    ["M9", 4.08, 127.0],
    ["M9", 4.08, 131.0],
    ["M9", 4.08, 135.0],
    ["M9", 4.08, 139.0],
    ["M9", 4.08, 143.0],
    ["M9", 4.08, 177.0],
    ["M9", 4.08, 181.0],
    ["M9", 4.08, 185.0],
    ["M9", 4.08, 189.0],
    ["M9", 4.08, 193.0],
    ["M9", 4.08, 227.0],
    ["M9", 4.08, 231.0],
    ["M9", 4.08, 235.0],
    ["M9", 4.08, 239.0],
    ["M9", 4.08, 243.0],
    ["M9", 54.08, 27.0],
    ["M9", 54.08, 31.0],
    ["M9", 54.08, 35.0],
    ["M9", 54.08, 39.0],
    ["M9", 54.08, 43.0],
    ["M9", 54.08, 77.0],
    ["M9", 54.08, 81.0],
    ["M9", 54.08, 85.0],
    ["M9", 54.08, 89.0],
    ["M9", 54.08, 93.0],
    ["M9", 54.08, 127.0],
    ["M9", 54.08, 131.0],
    ["M9", 54.08, 135.0],
    ["M9", 54.08, 139.0],
    ["M9", 54.08, 143.0],
    ["M9", 54.08, 177.0],
    ["M9", 54.08, 181.0],
    ["M9", 54.08, 185.0],
    ["M9", 54.08, 189.0],
    ["M9", 54.08, 193.0],
    ["M9", 54.08, 227.0],
    ["M9", 54.08, 231.0],
    ["M9", 54.08, 235.0],
    ["M9", 54.08, 239.0],
    ["M9", 54.08, 243.0],
    ["M9", 104.08, 27.0],
    ["M9", 104.08, 31.0],
    ["M9", 104.08, 35.0],
    ["M9", 104.08, 39.0],
    ["M9", 104.08, 43.0],
    ["M9", 104.08, 77.0],
    ["M9", 104.08, 81.0],
    ["M9", 104.08, 85.0],
    ["M9", 104.08, 89.0],
    ["M9", 104.08, 93.0],
    ["M9", 104.08, 127.0],
    ["M9", 104.08, 131.0],
    ["M9", 104.08, 135.0],
    ["M9", 104.08, 139.0],
    ["M9", 104.08, 143.0],
    ["M9", 104.08, 177.0],
    ["M9", 104.08, 181.0],
    ["M9", 104.08, 185.0],
    ["M9", 104.08, 189.0],
    ["M9", 104.08, 193.0],
    ["M9", 104.08, 227.0],
    ["M9", 104.08, 231.0],
    ["M9", 104.08, 235.0],
    ["M9", 104.08, 239.0],
    ["M9", 104.08, 243.0],
    ["M9", 154.08, 27.0],
    ["M9", 154.08, 31.0],
    ["M9", 154.08, 35.0],
    ["M9", 154.08, 39.0],
    ["M9", 154.08, 43.0],
    ["M9", 154.08, 77.0],
    ["M9", 154.08, 81.0],
    ["M9", 154.08, 85.0],
    ["M9", 154.08, 89.0],
    ["M9", 154.08, 93.0],
    ["M9", 154.08, 127.0],
    ["M9", 154.08, 131.0],
    ["M9", 154.08, 135.0],
    ["M9", 154.08, 139.0],
    ["M9", 154.08, 143.0],
    ["M9", 154.08, 177.0],
    ["M9", 154.08, 181.0],
    ["M9", 154.08, 185.0],
    ["M9", 154.08, 189.0],
    ["M9", 154.08, 193.0],
    ["M9", 154.08, 227.0],
    ["M9", 154.08, 231.0],
    ["M9", 154.08, 235.0],
    ["M9", 154.08, 239.0],
    ["M9", 154.08, 243.0],
    ["M9", 204.08, 27.0],
    ["M9", 204.08, 31.0],
    ["M9", 204.08, 35.0],
    ["M9", 204.08, 39.0],
    ["M9", 204.08, 43.0],
    ["M9", 204.08, 77.0],
    ["M9", 204.08, 81.0],
    ["M9", 204.08, 85.0],
    ["M9", 204.08, 89.0],
    ["M9", 204.08, 93.0],
    ["M9", 204.08, 127.0],
    ["M9", 204.08, 131.0],
    ["M9", 204.08, 135.0],
    ["M9", 204.08, 139.0],
    ["M9", 204.08, 143.0],
    ["M9", 204.08, 177.0],
    ["M9", 204.08, 181.0],
    ["M9", 204.08, 185.0],
    ["M9", 204.08, 189.0],
    ["M9", 204.08, 193.0],
    ["M9", 204.08, 227.0],
    ["M9", 204.08, 231.0],
    ["M9", 204.08, 235.0],
    ["M9", 204.08, 239.0],
    ["M9", 204.08, 243.0],
    ["M9", 254.08, 27.0],
    ["M9", 254.08, 31.0],
    ["M9", 254.08, 35.0],
    ["M9", 254.08, 39.0],
    ["M9", 254.08, 43.0],
    ["M9", 254.08, 77.0],
    ["M9", 254.08, 81.0],
    ["M9", 254.08, 85.0],
    ["M9", 254.08, 89.0],
    ["M9", 254.08, 93.0],
    ["M9", 254.08, 127.0],
    ["M9", 254.08, 131.0],
    ["M9", 254.08, 135.0],
    ["M9", 254.08, 139.0],
    ["M9", 254.08, 143.0],
    ["M9", 254.08, 177.0],
    ["M9", 254.08, 181.0],
    ["M9", 254.08, 185.0],
    ["M9", 254.08, 189.0],
    ["M9", 254.08, 193.0],
    ["M9", 254.08, 227.0],
    ["M9", 254.08, 231.0],
    ["M9", 254.08, 235.0],
    ["M9", 254.08, 239.0],
    ["M9", 254.08, 243.0],
    ["M9", 304.08, 127.0],
    ["M9", 304.08, 131.0],
    ["M9", 304.08, 135.0],
    ["M9", 304.08, 139.0],
    ["M9", 304.08, 143.0],
    ["M9", 304.08, 177.0],
    ["M9", 304.08, 181.0],
    ["M9", 304.08, 185.0],
    ["M9", 304.08, 189.0],
    ["M9", 304.08, 193.0],
    ["M9", 304.08, 227.0],
    ["M9", 304.08, 231.0],
    ["M9", 304.08, 235.0],
    ["M9", 304.08, 239.0],
    ["M9", 304.08, 243.0],
    ["M9", 354.08, 127.0],
    ["M9", 354.08, 131.0],
    ["M9", 354.08, 135.0],
    ["M9", 354.08, 139.0],
    ["M9", 354.08, 143.0],
    ["M9", 354.08, 177.0],
    ["M9", 354.08, 181.0],
    ["M9", 354.08, 185.0],
    ["M9", 354.08, 189.0],
    ["M9", 354.08, 193.0],
    ["M9", 354.08, 227.0],
    ["M9", 354.08, 231.0],
    ["M9", 354.08, 235.0],
    ["M9", 354.08, 239.0],
    ["M9", 354.08, 243.0],
    ["M9", 404.08, 127.0],
    ["M9", 404.08, 131.0],
    ["M9", 404.08, 135.0],
    ["M9", 404.08, 139.0],
    ["M9", 404.08, 143.0],
    ["M9", 404.08, 177.0],
    ["M9", 404.08, 181.0],
    ["M9", 404.08, 185.0],
    ["M9", 404.08, 189.0],
    ["M9", 404.08, 193.0],
    ["M9", 404.08, 227.0],
    ["M9", 404.08, 231.0],
    ["M9", 404.08, 235.0],
    ["M9", 404.08, 239.0],
    ["M9", 404.08, 243.0],
    ["M9", 454.08, 127.0],
    ["M9", 454.08, 131.0],
    ["M9", 454.08, 135.0],
    ["M9", 454.08, 139.0],
    ["M9", 454.08, 143.0],
    ["M9", 454.08, 177.0],
    ["M9", 454.08, 181.0],
    ["M9", 454.08, 185.0],
    ["M9", 454.08, 189.0],
    ["M9", 454.08, 193.0],
    ["M9", 454.08, 227.0],
    ["M9", 454.08, 231.0],
    ["M9", 454.08, 235.0],
    ["M9", 454.08, 239.0],
    ["M9", 454.08, 243.0],
]
# --- end: generated by flow/bump_sources.py
