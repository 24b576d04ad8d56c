# ============================================================================
# eco_plane_off_final.tcl : fill, extraction and reports of the ECO's top
# ============================================================================

source flow/common.tcl
source flow/clock_figures.tcl
source flow/${design}_settings.tcl

# The final figures are also read at TT, for the integration notes.
set layout_corners [list $setup_corner TT $hold_corner]
open_layout_stage eco

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Only the sites that the ECO's cells left free inside the removed fill are
# empty, and the new fill carries the ECO's prefix, so that it can be told
# from the start's.
set fill_before [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] eco_plane_off_fill_*]]
filler_placement -prefix eco_plane_off_fill_ $fill_cells
global_connect
check_placement
set fill_added [expr {[llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] eco_plane_off_fill_*]] - $fill_before}]
set out [open $report_dir/eco_plane_off.txt a]
puts $out [format "%-24s %d" "fill added" $fill_added]
close $out

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
save_stage final
write_verilog $build_dir/final/$design.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/final/$design.spef
write_spef $spef
read_parasitics $spef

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
