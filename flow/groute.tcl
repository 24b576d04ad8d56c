# ============================================================================
# groute.tcl : global route and repair on routed wire estimates
# ============================================================================

source flow/common.tcl
source flow/clock_figures.tcl
source flow/${design}_settings.tcl

open_layout_stage cts

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Without -allow_congestion the route stops with an error on any overflow,
# so a saved stage has none.
global_route -congestion_report_file $report_dir/groute_congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental
lift_scan_enable
repair_design
read_tree_constraints
run_hook setup_repair
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion.rpt

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
save_stage groute
report_stage groute
report_clock_figures groute $layout_corners

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
source flow/gates.tcl
check_gates groute
