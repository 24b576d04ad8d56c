# ============================================================================
# final.tcl : fill, checks, extraction and final timing
# ============================================================================

source flow/common.tcl
source flow/clock_figures.tcl
source flow/${design}_settings.tcl

# The final figures are also read at TT, for the integration notes.
set layout_corners [list $setup_corner TT $hold_corner]
open_layout_stage recover

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so the layout is written first.
save_stage final
write_verilog $build_dir/final/$design.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
extract_layout $build_dir/final/$design.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage final
report_clock_figures final $layout_corners
run_hook final_checks

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
source flow/gates.tcl
check_gates final
