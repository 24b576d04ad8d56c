# ============================================================================
# eco.tcl : repair on extracted parasitics of the routed layout
# ============================================================================

source flow/common.tcl
source flow/clock_figures.tcl
source flow/${design}_settings.tcl

open_layout_stage route

proc extract_corners {} {
    global build_dir design
    file mkdir $build_dir/eco
    extract_layout $build_dir/eco/$design.spef
}

# ----------------------------------------------------------------------------
# Control tree delay
# ----------------------------------------------------------------------------
# The routed core tree is evened out first, by the tool's clock repair, and
# the leaves' spread on extracted wires is reported (with the level's
# rounds, evened out leaf by leaf). It comes out faster than its
# estimate, so the control tree's delay chain is set again from extracted
# wires. The chain is planned in one round from the cell delays measured in
# place, and the nets whose pins change are routed again before the next
# extraction.
if {$design eq "mmtp"} {
    source flow/mmtp_clocks.tcl
    run_hook routed_clock_repair
    extract_corners
    source flow/mmtp_clock_leaves.tcl
    balance_core_leaves $layout_corners $leaf_window $leaf_slew_limit $leaf_rounds extract_corners \
        $report_dir/eco_clock_leaves.txt $report_dir/eco_clock_leaves_drc.rpt
    global_route -start_incremental
    set touched [balance_control_tree $layout_corners {} 1]
    detailed_placement
    foreach name $touched {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_violations.rpt
    extract_corners
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
lift_scan_enable
run_hook routed_repair
read_tree_constraints

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------
save_stage eco
extract_corners
report_stage eco
report_clock_figures eco $layout_corners
if {$design eq "mmtp"} { report_control_delay $report_dir/eco_control_delay.txt $layout_corners }

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
source flow/gates.tcl
check_gates eco
