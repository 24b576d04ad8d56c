# ============================================================================
# mmtp_tile_shift.sdc : road-finder tile, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Every flop shifts, and the clock gates pass the clock through their test
# enable. OpenSTA passes no edge through a clock gate whose test enable is
# held at 1, so the layout's own timing leaves the gated flops untimed in
# this mode, and only sign-off times them.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# The timing views of the tile are written without drivers, because the model
# would otherwise add the clock driver to every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The budgets cover the top's wiring to the tile pins and do not scale with
# the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set tile_inputs  [all_inputs -no_clocks]
set tile_outputs [all_outputs]
set_input_delay  {*}$outside -max 330 $tile_inputs
set_input_delay  {*}$outside -min 0   $tile_inputs
set_output_delay {*}$outside -max 330 $tile_outputs
set_output_delay {*}$outside -min 0   $tile_outputs
