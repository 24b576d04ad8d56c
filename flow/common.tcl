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
# define hook_NAME for the tool in use, and a missing hook does nothing. A
# hook may return options that the stage adds to the command that follows.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} { source $::env(FLOW_HOOKS) }

proc run_hook {name args} {
    if {[info commands hook_$name] ne ""} { return [hook_$name {*}$args] }
    return {}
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

proc corner_libraries {corner} {
    global design sram_liberty
    set libs [liberty_files $corner]
    if {$design eq "mmtp"} { lappend libs $sram_liberty [tile_liberty $corner] }
    return $libs
}

# With more than one corner, each library is read under its corner's name.
proc read_timing_views {corners} {
    set ::timing_corners $corners
    set scoped [expr {[llength $corners] > 1}]
    if {$scoped} { define_corners {*}$corners }
    foreach corner $corners {
        foreach lib [corner_libraries $corner] {
            if {$scoped} { read_liberty -corner $corner $lib } else { read_liberty $lib }
        }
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
# Corners
# ----------------------------------------------------------------------------
# From the clock tree on, every stage times setup at SS and hold at FF in one
# session.
set setup_corner   SS
set hold_corner    FF
set layout_corners [list $setup_corner $hold_corner]

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------
# The database is kept for the next stage and the DEF for openroad, which
# cannot read the database, and for pictures.
proc open_stage {stage corners} {
    global build_dir design
    read_timing_views $corners
    read_db $build_dir/$stage/$design.odb
}

# The SDC is read again once the tree stands, so that the clocks propagate
# and the port delays count from the registers' mean arrival. The shift mode
# is timed beside the functional one, so that hold is also repaired on the
# chains, whose ports the functional mode leaves out.
proc read_tree_constraints {} {
    global sdc_func sdc_shift dont_use_cells signal_layers clock_layers clock_wire_layer timing_corners
    set ::clock_tree_built 1
    set_mode func
    read_sdc $sdc_func
    set_mode shift
    set scenes [lmap scene [get_scenes] { get_name $scene }]
    foreach corner $timing_corners {
        if {"shift_$corner" in $scenes} continue
        define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
    }
    read_sdc $sdc_shift
    set_mode func
    set_wire_values
    set_wire_rc -clock -layer $clock_wire_layer
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Both modes hold scan_en constant, which hides its buffer tree from the
# repairs, while sign-off still holds its slews to the limits. The constant is
# lifted for a repair and comes back with the next reading of the SDC.
proc lift_scan_enable {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    set_mode func
}

# Parasitics of a routed stage come from sign-off's extractor and rules, run
# on the stage's DEF by EXTRACT_CMD. The router's own extraction read the
# top's long nets and clock trunks up to 13 ps faster than sign-off did.
proc extract_layout {spef} {
    set def [file rootname $spef]_wires.def
    write_def $def
    set ::env(EXTRACT_DEF)  $def
    set ::env(EXTRACT_SPEF) $spef
    exec {*}$::env(EXTRACT_CMD) >@ stdout 2>@ stderr
    file delete $def
    read_parasitics $spef
}

# The same SPEF serves every scene, since ASAP7 has one set of extraction
# rules.
proc read_parasitics {spef} {
    foreach scene [get_scenes] { read_spef -corner [get_name $scene] $spef }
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
    if {[llength $::timing_corners] > 1} {
        foreach {side corner} [list max $::setup_corner min $::hold_corner] {
            set name [dict get {max setup min hold} $side]
            puts $out [format "%-22s %.1f ps" "$name wns $corner" [worst_slack -$side -scene $corner]]
            puts $out [format "%-22s %.1f ps" "$name tns $corner" [total_negative_slack -$side -scene $corner]]
        }
        set shift_hold shift_$::hold_corner
        if {$shift_hold in [lmap scene [get_scenes] { get_name $scene }]} {
            puts $out [format "%-22s %.1f ps" "hold wns shift $::hold_corner" [worst_slack -min -scene $shift_hold]]
        }
    } else {
        puts $out [format "%-22s %.1f ps" "setup wns" [worst_slack -max]]
        puts $out [format "%-22s %.1f ps" "setup tns" [total_negative_slack -max]]
    }
    close $out
}

proc report_stage {stage} {
    global report_dir
    set out $report_dir/${stage}_timing.rpt
    if {[llength $::timing_corners] > 1} {
        set late  [list -scenes $::setup_corner]
        set early [list -scenes $::hold_corner]
    } else {
        set late  {}
        set early {}
    }
    report_checks -path_delay max {*}$late -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $out
    report_checks -path_delay min {*}$early -group_path_count 3 -format full_clock_expanded -digits 1 >> $out
    if {"shift_$::hold_corner" in [lmap scene [get_scenes] { get_name $scene }]} {
        report_checks -path_delay min -scenes shift_$::hold_corner -group_path_count 3 -digits 1 >> $out
    }
    report_wns -digits 1 >> $out
    report_tns -digits 1 >> $out
    report_wns -min -digits 1 >> $out
    report_tns -min -digits 1 >> $out
    report_design_area > $report_dir/${stage}_area.rpt
    report_cell_usage  >> $report_dir/${stage}_area.rpt
    report_summary $stage
    if {[llength $::timing_corners] > 1} {
        lift_scan_enable
        report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
        read_tree_constraints
    } else {
        report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
    }
}

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
proc open_layout_stage {stage} {
    global sdc_func dont_use_cells signal_layers clock_layers clock_wire_layer layout_corners
    open_stage $stage $layout_corners
    run_hook layout_setup
    if {$stage eq "place"} {
        read_sdc $sdc_func
        set_wire_values
        set_wire_rc -clock -layer $clock_wire_layer
        set_dont_use $dont_use_cells
        set_routing_layers -signal $signal_layers -clock $clock_layers
    } else {
        read_tree_constraints
    }
}

# Each clock gate goes to the centroid of the clock pins that it drives, and
# the placement is legalized around it.
proc place_clock_gates {} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {!$count} continue
        set master [$inst getMaster]
        set x [expr {round($sum_x / $count - [$master getWidth] / 2)}]
        set y [expr {round($sum_y / $count - [$master getHeight] / 2)}]
        $inst setLocation $x $y
        incr moved
    }
    detailed_placement
    check_placement
    puts "clock gates moved to their registers' centroid: $moved"
}

# Setup is repaired at the slow corner and hold at the fast one.
proc repair_after_tree {setup_margin} {
    global hold_margin
    estimate_parasitics -placement
    repair_design
    run_hook setup_repair
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    estimate_parasitics -placement
}
