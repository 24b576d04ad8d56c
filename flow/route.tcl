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
check_placement

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
save_stage route
