# ============================================================================
# mmtp_tile_cts.tcl : tile clock tree and repair after it
# ============================================================================

source flow/common.tcl
source flow/clock_figures.tcl
source flow/mmtp_tile_settings.tcl

open_layout_stage place

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# One tree from core_clk, with every road and rank clock gate on it. The
# gates first move to the centroid of their registers.
place_clock_gates

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[run_hook clock_tree_options]
report_cts -out_file $report_dir/cts_tree.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
read_tree_constraints
repair_after_tree $tree_setup_margin

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------
save_stage cts
report_stage cts
report_clock_figures cts $layout_corners

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
source flow/gates.tcl
check_gates cts
