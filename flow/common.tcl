# ============================================================================
# common.tcl : views, stage files and reports shared by both levels
# ============================================================================
# Every stage runs from the repository root with DESIGN (mmtp_tile or mmtp)
# and BUILD_DIR set by the Makefile.

source flow/platform.tcl

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ----------------------------------------------------------------------------
# Tool hooks
# ----------------------------------------------------------------------------
# A stage calls run_hook at fixed points. The file named by FLOW_HOOKS may
# define hook_NAME for the tool in use, and a missing hook does nothing.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} { source $::env(FLOW_HOOKS) }

proc run_hook {name} {
    if {[info commands hook_$name] ne ""} { hook_$name }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Macro views of the top
set tile_dir [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : "build/mmtp_tile"}]
set tile_lef $tile_dir/views/mmtp_tile.lef
proc tile_liberty {corner} { return $::tile_dir/views/mmtp_tile_$corner.lib }

proc read_physical_views {} {
    global tech_lef cell_lefs design sram_lef tile_lef
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    if {$design eq "mmtp"} {
        read_lef $sram_lef
        read_lef $tile_lef
    }
}

proc read_timing_views {corner} {
    global design sram_liberty
    foreach lib [liberty_files $corner] { read_liberty $lib }
    if {$design eq "mmtp"} {
        read_liberty $sram_liberty
        read_liberty [tile_liberty $corner]
    }
}

proc set_wire_values {} {
    global rc_script
    source $rc_script
    if {[info exists ::upper_layer_resistance]} {
        foreach {layer resistance} $::upper_layer_resistance { set_layer_rc -layer $layer -resistance $resistance }
    }
}

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------
# The database is kept for the next stage and the DEF for openroad, which
# cannot read the database, and for pictures.
proc open_stage {stage corner} {
    global build_dir design
    read_timing_views $corner
    read_db $build_dir/$stage/$design.odb
}

proc save_stage {stage} {
    global build_dir design
    file mkdir $build_dir/$stage
    write_db  $build_dir/$stage/$design.odb
    write_def $build_dir/$stage/$design.def
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc is_physical_only {master} {
    regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

proc box_area {box} {
    expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}
}

# The specification's utilization: the tile's cells over its core, and the
# top's own cells and SRAMs over the hub and the west strip.
proc utilization_figures {} {
    set block [ord::get_db_block]
    set cells 0.0
    set macros 0.0
    set count 0
    set slvt 0
    set slvt_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "mmtp_tile"} continue
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![is_physical_only $master]} {
            set cells [expr {$cells + $area}]
            incr count
            if {[string match *_SL [$master getName]]} {
                incr slvt
                set slvt_area [expr {$slvt_area + $area}]
            }
        }
    }
    set regions {}
    set region_area 0.0
    foreach region [$block getRegions] {
        if {[$region getName] ni {hub west_strip}} continue
        lappend regions [$region getName]
        foreach box [$region getBoundaries] { set region_area [expr {$region_area + [box_area $box]}] }
    }
    if {[llength $regions]} {
        set basis "[join $regions { + }]"
        set room $region_area
    } else {
        set basis core
        set core [$block getCoreArea]
        set room [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    }
    return [dict create cells $count cell_area $cells macro_area $macros slvt $slvt slvt_area $slvt_area \
                basis $basis room $room utilization [expr {($cells + $macros) / $room}]]
}

proc report_summary {stage} {
    global report_dir
    set figures [utilization_figures]
    set die [[ord::get_db_block] getDieArea]
    set out [open $report_dir/${stage}_summary.txt w]
    puts $out [format "%-22s %s" stage $stage]
    puts $out [format "%-22s %.3f x %.3f um" die \
        [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
    puts $out [format "%-22s %d" cells [dict get $figures cells]]
    puts $out [format "%-22s %.1f %% of cells, %.1f %% of cell area" "slvt share" \
        [expr {100.0 * [dict get $figures slvt] / max(1, [dict get $figures cells])}] \
        [expr {100.0 * [dict get $figures slvt_area] / max(1e-9, [dict get $figures cell_area])}]]
    puts $out [format "%-22s %.1f um2" "cell area" [dict get $figures cell_area]]
    puts $out [format "%-22s %.1f um2" "macro area" [dict get $figures macro_area]]
    puts $out [format "%-22s %.1f um2 (%s)" "utilization basis" [dict get $figures room] [dict get $figures basis]]
    puts $out [format "%-22s %.1f %%" utilization [expr {100 * [dict get $figures utilization]}]]
    puts $out [format "%-22s %.1f ps" "setup wns" [worst_slack -max]]
    puts $out [format "%-22s %.1f ps" "setup tns" [total_negative_slack -max]]
    close $out
}

proc report_stage {stage} {
    global report_dir
    set out $report_dir/${stage}_timing.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $out
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $out
    report_wns -digits 1 >> $out
    report_tns -digits 1 >> $out
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
    report_design_area > $report_dir/${stage}_area.rpt
    report_cell_usage  >> $report_dir/${stage}_area.rpt
    report_summary $stage
}
