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
