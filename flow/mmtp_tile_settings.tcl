# ============================================================================
# mmtp_tile_settings.tcl : tile layout settings by stage
# ============================================================================

set sdc_func  constraints/mmtp_tile_func.sdc
set sdc_shift constraints/mmtp_tile_shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core is sized from the scan netlist, so that the swap after the
# floorplan does not move the utilization off its target.
set target_utilization 0.70
set core_aspect        [expr {47.5 / 73.0}]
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
set scan_chains      {core_clk {0 1}}
set scan_band_height 5.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density  0.75
set setup_margin   0
