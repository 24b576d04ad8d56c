# ============================================================================
# mmtp_tile_settings.tcl : tile layout settings by stage
# ============================================================================

set sdc_func  constraints/mmtp_tile_func.sdc
set sdc_shift constraints/mmtp_tile_shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core was sized from the scan netlist at 70% and is held at that outline
# since RTL freeze. A netlist that no longer fits it stops the floorplan.
set target_utilization 0.70
set core_sites         1440
set core_rows          188
set core_margin        1.08

set pin_edge   top
set pin_layer  M5
set clock_port core_clk

set signal_layers  M2-M5
set clock_layers   M4-M5
set top_layer      M5

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_distance 25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width   0.018
set rail_pitch   0.54
set strap_layer  M5
set strap_width  0.12
set strap_space  0.072
set strap_pitch  5.4
set strap_offset 0.3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains      {core_clk {0 1 2}}
set scan_band_height 5.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density  0.75
set setup_margin   0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The platform prices clock wires at 51 ohm/um, while the tree runs on M5 at
# 19 ohm/um, so the tree is sized with M5's values.
set clock_wire_layer  M5
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers     {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_skew_limit  20

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# Hold inside the tile reads a few ps worse in the top's flat timing than
# alone, so the tile keeps 12 ps in hand.
set tree_setup_margin 10
set hold_margin       12

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The routed tile keeps the setup margin of its first signed-off layout.
set route_setup_margin 25
