# ============================================================================
# route.tcl : detailed routing on the global route's guides
# ============================================================================

source flow/common.tcl
source flow/${design}_settings.tcl

open_layout_stage groute

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64

# Rings of wire that the router leaves are opened before the gates count
# them as wiring faults.
run_hook route_finish
check_placement

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
save_stage route

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
source flow/gates.tcl
check_gates route
