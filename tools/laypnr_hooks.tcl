# ============================================================================
# laypnr_hooks.tcl : laypnr commands at the flow's hook points
# ============================================================================

# Setup repair otherwise stops early when the worst end looks out of reach,
# and leaves the ends that it could close.
proc hook_setup_repair {} {
    set_opt_config -close_reachable 1
}

proc hook_place_reports {} {
    report_failing_paths -format tsv -bits -max_count 500 -file $::report_dir/place_failing.tsv
    set routable [check_routability -allow_congestion -report_file $::report_dir/place_congestion.rpt]
    set out [open $::report_dir/place_routability.txt w]
    puts $out "routable without overflow: $routable"
    close $out
}

# The tree builder otherwise spends skew on timing. The bound comes from the
# level's settings.
proc hook_clock_tree_options {} {
    list -max_skew $::clock_skew_limit
}

# Sign-off times no crosstalk, and the repairs' cures against it buffered
# every net over the tiles, so they are turned off.
proc hook_layout_setup {} {
    set_signoff_parts -noise_cures 0
}

# Extraction otherwise refuses a layout with open nets.
proc hook_open_net_extraction {} {
    list -allow_connection_faults
}

# Repair on extracted wires, with routing and extraction after each round
proc hook_routed_repair {} {
    repair_routed_timing -setup_margin $::route_setup_margin -hold_margin $::hold_margin \
        -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
}

# The router's own check and a trace of the wiring on the filled layout
proc hook_final_checks {} {
    set markers_file $::report_dir/final_violations.rpt
    detailed_route -check_only -output_drc $markers_file
    set markers {}
    set file [open $markers_file]
    foreach line [split [read $file] \n] {
        if {[regexp {^violation type: (.*)$} $line -> kind]} { dict incr markers $kind }
    }
    close $file
    set faults [check_wiring]
    set out [open $::report_dir/final_checks.txt w]
    puts $out [format "%-32s %d" "router markers" [tcl::mathop::+ 0 {*}[dict values $markers]]]
    dict for {kind count} $markers { puts $out [format "  %-30s %d" $kind $count] }
    puts $out [format "%-32s %d" "wiring faults" $faults]
    close $out
}
