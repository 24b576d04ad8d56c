# ============================================================================
# mmtp_shift.sdc : MMTP top, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both clocks shift at 100 MHz with rising edges aligned.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]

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
# Chain ports
# ----------------------------------------------------------------------------
# Chains 0 to 54 shift on core_clk and chain 55 on ctrl_clk. The tester gets
# 30% of the shift period on each side.
set tester_budget 3000
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

set core_chain_inputs  {}
set core_chain_outputs {}
for {set chain 0} {$chain < 55} {incr chain} {
    lappend core_chain_inputs  "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
}
set core_inputs  [get_ports [concat $core_chain_inputs {hit_* core_rst_n}]]
set core_outputs [get_ports [concat $core_chain_outputs {seg_*}]]

set ctrl_inputs [get_ports {
    scan_in[55]
    ctrl_rst_n
    s_axi_awvalid s_axi_awaddr
    s_axi_wvalid  s_axi_wdata  s_axi_wstrb
    s_axi_bready
    s_axi_arvalid s_axi_araddr
    s_axi_rready
}]
set ctrl_outputs [get_ports {
    scan_out[55]
    s_axi_awready
    s_axi_wready
    s_axi_bvalid  s_axi_bresp
    s_axi_arready
    s_axi_rvalid  s_axi_rdata  s_axi_rresp
}]

set_input_delay  {*}$core_outside -max $tester_budget $core_inputs
set_input_delay  {*}$core_outside -min 0              $core_inputs
set_output_delay {*}$core_outside -max $tester_budget $core_outputs
set_output_delay {*}$core_outside -min 0              $core_outputs
set_input_delay  {*}$ctrl_outside -max $tester_budget $ctrl_inputs
set_input_delay  {*}$ctrl_outside -min 0              $ctrl_inputs
set_output_delay {*}$ctrl_outside -max $tester_budget $ctrl_outputs
set_output_delay {*}$ctrl_outside -min 0              $ctrl_outputs
