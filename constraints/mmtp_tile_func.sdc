# ============================================================================
# mmtp_tile_func.sdc : road-finder tile, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 733.8 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift is off in this mode, so every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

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
# Bus and candidate ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set tile_inputs  [all_inputs -no_clocks]
set tile_outputs [all_outputs]
set_input_delay  {*}$outside -max 330 $tile_inputs
set_input_delay  {*}$outside -min 0   $tile_inputs
set_output_delay {*}$outside -max 330 $tile_outputs
set_output_delay {*}$outside -min 0   $tile_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains carry no functional data: the shift mode times them.
set_false_path -from [get_ports scan_in*]
set_false_path -to   [get_ports scan_out*]
