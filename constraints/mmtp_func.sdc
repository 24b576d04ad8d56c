# ============================================================================
# mmtp_func.sdc : MMTP top, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# ctrl_clk is divided from core_clk on the chip with rising edges aligned, so
# the two are timed against each other with no exception.
create_clock -name core_clk -period 733.8  [get_ports core_clk]
create_clock -name ctrl_clk -period 1467.6 -waveform {0 733.8} [get_ports ctrl_clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clock pins rise up to 20 ps apart on top of the usual uncertainty.
set_clock_uncertainty -from core_clk -to ctrl_clk -setup 42
set_clock_uncertainty -from core_clk -to ctrl_clk -hold  28
set_clock_uncertainty -from ctrl_clk -to core_clk -setup 42
set_clock_uncertainty -from ctrl_clk -to core_clk -hold  28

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

# The SRAM has a typical view only, so its delays get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# The tile's view gives its outputs from tables with few loads, which put an
# output on a long net of the top up to 2.6 ps late against flat timing
# (0.6% of the arc). One point more of early derate on the tile instances
# covers that on hold. On the late side the view put u_tile_12's scan
# outputs 2.2 ps early against flat timing (run D7, setup at FF in shift),
# so the tile instances take one point more of late derate as well.
set_timing_derate -early 0.94 -cell_delay [get_cells u_tile_*]
set_timing_derate -late  1.06 -cell_delay [get_cells u_tile_*]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

set hit_inputs [get_ports {hit_* core_rst_n}]
set_input_delay  {*}$core_outside -max 290 $hit_inputs
set_input_delay  {*}$core_outside -min 0   $hit_inputs

set segment_outputs [get_ports seg_*]
set_output_delay {*}$core_outside -max 400 $segment_outputs
set_output_delay {*}$core_outside -min 0   $segment_outputs

# ----------------------------------------------------------------------------
# ctrl_clk ports
# ----------------------------------------------------------------------------
set ctrl_outside [at_mean_arrival ctrl_clk]

set axi_inputs [get_ports {
    ctrl_rst_n
    s_axi_awvalid s_axi_awaddr
    s_axi_wvalid  s_axi_wdata  s_axi_wstrb
    s_axi_bready
    s_axi_arvalid s_axi_araddr
    s_axi_rready
}]
set_input_delay  {*}$ctrl_outside -max 735 $axi_inputs
set_input_delay  {*}$ctrl_outside -min 0   $axi_inputs

set axi_outputs [get_ports {
    s_axi_awready
    s_axi_wready
    s_axi_bvalid  s_axi_bresp
    s_axi_arready
    s_axi_rvalid  s_axi_rdata  s_axi_rresp
}]
set_output_delay {*}$ctrl_outside -max 735 $axi_outputs
set_output_delay {*}$ctrl_outside -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 54 shift on core_clk and chain 55 on ctrl_clk. Their ports get
# the budgets of the other ports of their clock.
set core_chain_inputs  {}
set core_chain_outputs {}
for {set chain 0} {$chain < 55} {incr chain} {
    lappend core_chain_inputs  "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core_outside -max 290 [get_ports $core_chain_inputs]
set_input_delay  {*}$core_outside -min 0   [get_ports $core_chain_inputs]
set_output_delay {*}$core_outside -max 400 [get_ports $core_chain_outputs]
set_output_delay {*}$core_outside -min 0   [get_ports $core_chain_outputs]
set_input_delay  {*}$ctrl_outside -max 735 [get_ports {scan_in[55]}]
set_input_delay  {*}$ctrl_outside -min 0   [get_ports {scan_in[55]}]
set_output_delay {*}$ctrl_outside -max 735 [get_ports {scan_out[55]}]
set_output_delay {*}$ctrl_outside -min 0   [get_ports {scan_out[55]}]

# The chains carry no functional data: the shift mode times them.
set_false_path -from [get_ports scan_in*]
set_false_path -to   [get_ports scan_out*]
