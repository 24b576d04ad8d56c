# ============================================================================
# gates.tcl : stage gates on layout faults and pending rows
# ============================================================================

set pending_file signoff/pending
set supply_nets  {POWER VDD GROUND VSS}

# Stages that each gate runs in, from the first stage whose result must meet
# it by construction. Scan inputs float from the flop swap until placement
# stitches the chains, so endpoints are counted from placement on.
set gate_stages {
    unconstrained-endpoints {place cts groute route eco recover final}
    unmatched-constraints   {floorplan place cts groute route eco recover final}
    illegal-macros          {floorplan place cts groute route eco recover final}
    unconnected-supply      {floorplan place cts groute route eco recover final}
    open-nets               {route eco recover final}
    router-markers          {route eco final}
    slack                   {eco recover final}
}

set gate_key_pattern {^flow-[a-z0-9_]+-(floorplan|place|cts|groute|route|eco|recover|final|\*)-(unconstrained-endpoints-(func|shift)|unmatched-constraints|illegal-macros|unconnected-supply|open-nets|router-markers|(setup|hold)-slack-[A-Za-z0-9_]+)$}

proc gate_applies {gate stage} { expr {$stage in [dict get $::gate_stages $gate]} }

proc tool_has_hook {name} { expr {[info commands hook_$name] ne ""} }

# ----------------------------------------------------------------------------
# Pending rows
# ----------------------------------------------------------------------------
# Rows whose key starts with flow- belong to the gates. Sign-off's own rows
# (keys with a colon) and the project's other rows are passed over.
proc read_gate_rows {} {
    set file [open $::pending_file]
    set text [read $file]
    close $file
    set rows {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {![regexp {^(\S+)\s*(.*)$} $line -> key reason]} continue
        if {![string match flow-* $key]} continue
        dict lappend rows $key $reason
    }
    return $rows
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDCs are read again exactly as the stage reads them, and every query
# that matches nothing while they are read is counted.
proc constraint_reading {} {
    if {[llength $::timing_corners] > 1} { return read_tree_constraints }
    return [list read_sdc $::sdc_func]
}

proc timing_modes {} {
    if {[llength $::timing_corners] > 1} { return {func shift} }
    return func
}

proc unconstrained_endpoints {mode} {
    if {[llength $::timing_corners] > 1} { set_mode $mode }
    with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
    if {[llength $::timing_corners] > 1} { set_mode func }
    set pins {}
    set count 0
    foreach line [split $text \n] {
        if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count]} continue
        if {[regexp {^\s+(\S+)\s*$} $line -> pin]} { lappend pins $pin }
    }
    set pins [lsort -unique $pins]
    list [expr {max($count, [llength $pins])}] $pins
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc block_instances {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }
}

proc box_list {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

# True where the open inside of the box meets an edge of the polygon
proc edge_crosses_box {points box} {
    lassign $box x0 y0 x1 y1
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] ax ay
        lassign [lindex $points [expr {($i + 1) % $count}]] bx by
        if {$ax == $bx} {
            if {$ax > $x0 && $ax < $x1 && max($ay, $by) > $y0 && min($ay, $by) < $y1} { return 1 }
        } elseif {$ay > $y0 && $ay < $y1 && max($ax, $bx) > $x0 && min($ax, $bx) < $x1} {
            return 1
        }
    }
    return 0
}

# Even-odd rule on a horizontal ray
proc point_in_polygon {points x y} {
    set inside 0
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] ax ay
        lassign [lindex $points [expr {($i + 1) % $count}]] bx by
        if {($ay > $y) != ($by > $y)} {
            if {$x < $ax + double($y - $ay) * ($bx - $ax) / ($by - $ay)} { set inside [expr {!$inside}] }
        }
    }
    return $inside
}

proc box_in_polygon {points box} {
    lassign $box x0 y0 x1 y1
    if {[edge_crosses_box $points $box]} { return 0 }
    point_in_polygon $points [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}
}

# The core of an outline that is not a rectangle is kept only as its bounding
# box, so a macro must also lie a core margin inside the die outline.
proc macro_faults {} {
    set block [ord::get_db_block]
    set core [box_list [$block getCoreArea]]
    set die  [box_list [$block getDieArea]]
    set outline [$block getDieAreaPolygon]
    set points [$outline getPoints]
    set margin [expr {min([lindex $core 0] - [lindex $die 0], [lindex $core 1] - [lindex $die 1],
                          [lindex $die 2] - [lindex $core 2], [lindex $die 3] - [lindex $core 3])}]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]

    set faults {}
    set placed {}
    foreach inst [block_instances] {
        set name [$inst getName]
        set box [box_list [$inst getBBox]]
        lassign $box x0 y0 x1 y1
        if {![$inst isFixed]} { lappend faults "$name: [$inst getPlacementStatus], not fixed" }
        if {[$inst getOrient] ni {R0 R180 MX MY}} { lappend faults "$name: orientation [$inst getOrient]" }
        set grown [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        if {$x0 < [lindex $core 0] || $y0 < [lindex $core 1] || $x1 > [lindex $core 2] || $y1 > [lindex $core 3]
            || ![box_in_polygon $points $grown]} {
            lappend faults [format "%s: outside the core at (%.3f, %.3f)" $name \
                [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
        }
        if {($x0 - [lindex $core 0]) % $site_width || ($y0 - [lindex $core 1]) % $row_height} {
            lappend faults [format "%s: off the site grid at (%.3f, %.3f)" $name \
                [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
        }
        foreach {other other_box} $placed {
            if {[boxes_overlap $box $other_box]} { lappend faults "$name: overlaps $other" }
        }
        lappend placed $name $box
    }
    return $faults
}

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------
proc via_bottom_layer {sbox} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
    if {$via eq "NULL"} { return "" }
    [$via getBottomLayer] getName
}

# Shapes of a supply net by layer: wires on the layer and vias that land on it
proc grid_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set layer [via_bottom_layer $sbox]
            } else {
                set layer [[$sbox getTechLayer] getName]
            }
            if {$layer ne ""} { dict lappend shapes $layer [box_list $sbox] }
        }
    }
    return $shapes
}

proc pin_reached {iterm shapes} {
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        set layer [$layer getName]
        if {![dict exists $shapes $layer]} continue
        set pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        foreach shape [dict get $shapes $layer] {
            if {[boxes_overlap $pin $shape]} { return 1 }
        }
    }
    return 0
}

proc supply_faults {} {
    set block [ord::get_db_block]
    set faults {}

    # Logical connection of every supply pin
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {![dict exists $::supply_nets $type]} continue
            set net [$iterm getNet]
            set wanted [dict get $::supply_nets $type]
            set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {$actual ne $wanted} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]: on $actual, not $wanted"
            }
        }
    }

    # Macro pins under the grid
    set macros [block_instances]
    foreach net_name [dict values $::supply_nets] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            lappend faults "$net_name: no such net"
            continue
        }
        if {[llength $macros]} {
            set shapes [grid_shapes $net]
            foreach inst $macros {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne $net} continue
                    if {![pin_reached $iterm $shapes]} {
                        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]: no $net_name grid shape on the pin"
                    }
                }
            }
        }
        if {[catch { check_power_grid -net $net_name } connected] || $connected != 1} {
            lappend faults "$net_name: grid not all connected, see the log"
        }
    }
    return $faults
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
# A signal net with a driver and a load but no wire at all
proc unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend names [$net getName] }
    }
    return $names
}

proc marker_count {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Markers of the last detailed route that the stage ran. A report older than
# the stage's input database is left from an earlier run, and is not read.
proc router_markers {stage} {
    global report_dir build_dir design
    set input [dict get {route groute eco route final recover} $stage]
    set since [file mtime $build_dir/$input/$design.odb]
    switch $stage {
        route { set report $report_dir/route_drc.rpt }
        eco   {
            if {$design ne "mmtp"} { return {N/A "no marker report from this stage at this level"} }
            set report $report_dir/eco_violations.rpt
        }
        final { set report $report_dir/final_checks.txt }
    }
    if {![file readable $report] || [file mtime $report] < $since} { return [list unread "no report $report from this run"] }
    if {$stage ne "final"} { return [list [marker_count $report] ""] }
    set file [open $report]
    set found [regexp -line {^router markers\s+(\d+)} [read $file] -> count]
    close $file
    if {!$found} { return [list unread "no marker count in $report"] }
    list $count ""
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
proc slack_figure {slack} {
    if {abs($slack) > 1e20} { return inf }
    format %.1f $slack
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
# Each gate is a list of key, figure, state and detail lines. The state is
# pass, fail or n/a, and a figure of "unread" always fails.
proc count_gate {key faults} {
    list $key [llength $faults] [expr {[llength $faults] ? "fail" : "pass"}] $faults
}

proc gate_figures {stage} {
    global design
    set prefix flow-$design-$stage
    set gates {}

    # Constraints that match nothing
    if {[tool_has_hook unmatched_queries]} {
        lappend gates [count_gate $prefix-unmatched-constraints [run_hook unmatched_queries [constraint_reading]]]
    } else {
        lappend gates [list $prefix-unmatched-constraints unread fail {"the place-and-route tool has no unmatched_queries hook"}]
    }

    # Unconstrained endpoints by mode
    if {![gate_applies unconstrained-endpoints $stage]} {
        lappend gates [list $prefix-unconstrained-endpoints - n/a {"scan inputs not stitched yet"}]
    } else {
        foreach mode [timing_modes] {
            lassign [unconstrained_endpoints $mode] count pins
            lappend gates [list $prefix-unconstrained-endpoints-$mode $count [expr {$count ? "fail" : "pass"}] $pins]
        }
    }

    # Macros
    if {[llength [block_instances]]} {
        lappend gates [count_gate $prefix-illegal-macros [macro_faults]]
    } else {
        lappend gates [list $prefix-illegal-macros - n/a {"no macros at this level"}]
    }

    # Supply
    lappend gates [count_gate $prefix-unconnected-supply [supply_faults]]

    # Wiring
    if {![gate_applies open-nets $stage]} {
        lappend gates [list $prefix-open-nets - n/a {"not routed yet"}]
    } elseif {[tool_has_hook wiring_faults]} {
        # The wiring check also counts a net without wire as an open, so the
        # larger count stands.
        set names [unrouted_nets]
        set wiring [run_hook wiring_faults]
        set count [expr {max([llength $names], $wiring)}]
        set details [lmap name $names { string cat "$name: no wire" }]
        if {$wiring} { lappend details "$wiring wiring faults, listed in the log" }
        lappend gates [list $prefix-open-nets $count [expr {$count ? "fail" : "pass"}] $details]
    } else {
        lappend gates [list $prefix-open-nets unread fail {"the place-and-route tool has no wiring_faults hook"}]
    }

    # Router markers
    if {![gate_applies router-markers $stage]} {
        lappend gates [list $prefix-router-markers - n/a {"not routed yet"}]
    } else {
        lassign [router_markers $stage] count note
        switch $count {
            N/A     { lappend gates [list $prefix-router-markers - n/a [list $note]] }
            unread  { lappend gates [list $prefix-router-markers unread fail [list $note]] }
            default { lappend gates [list $prefix-router-markers $count [expr {$count ? "fail" : "pass"}] {}] }
        }
    }

    # Setup and hold in every scene
    if {![gate_applies slack $stage]} {
        lappend gates [list $prefix-setup-slack - n/a {"timed on estimated wires only"}]
        lappend gates [list $prefix-hold-slack - n/a {"timed on estimated wires only"}]
    } else {
        foreach scene [lmap scene [get_scenes] { get_name $scene }] {
            foreach {check side} {setup max hold min} {
                set slack [worst_slack -$side -scene $scene]
                lappend gates [list $prefix-$check-slack-$scene [slack_figure $slack] [expr {$slack < 0 ? "fail" : "pass"}] {}]
            }
        }
    }
    return $gates
}

# Reasons of the rows that cover a gate. A row with * as its stage covers
# the gate in every stage where it runs.
proc gate_reasons {key rows} {
    regsub {^(flow-[a-z0-9_]+)-[a-z]+-} $key {\1-*-} any_stage
    set reasons {}
    foreach row [list $key $any_stage] {
        if {[dict exists $rows $row]} { lappend reasons {*}[dict get $rows $row] }
    }
    return $reasons
}

# Verdict of one gate against its rows
proc judge_gate {key figure state rows} {
    set reasons [gate_reasons $key $rows]
    if {$state eq "n/a"} {
        if {[dict exists $rows $key]} { return {FAIL "listed, but the gate does not run here"} }
        return {N/A ""}
    }
    if {$figure eq "unread"} { return {FAIL "not measured"} }
    if {![llength $reasons]} {
        if {$state eq "fail"} { return {FAIL ""} }
        return {PASS ""}
    }
    if {[llength $reasons] > 1} { return {FAIL "listed more than once"} }
    set listed_figure [lindex [split [lindex $reasons 0]] 0]
    if {$state eq "pass"} { return [list FAIL "listed as $listed_figure, but nothing fails"] }
    if {$listed_figure ne $figure} { return [list FAIL "listed as $listed_figure"] }
    return {PENDING ""}
}

proc gate_line {key figure verdict note} { format "%-52s %10s  %-8s %s" $key $figure $verdict $note }

proc check_gates {stage} {
    global design report_dir
    if {$stage ni {floorplan place cts groute route eco recover final}} { error "no gates for stage $stage" }
    set lines {}
    set details {}
    set failed 0

    if {[catch { read_gate_rows } rows]} {
        lappend lines [gate_line pending-list unread FAIL "$::pending_file: $rows"]
        set rows {}
        incr failed
    }

    set gates [gate_figures $stage]
    foreach gate $gates {
        lassign $gate key figure state gate_details
        lassign [judge_gate $key $figure $state $rows] verdict note
        if {$verdict eq "FAIL"} { incr failed }
        if {$verdict eq "N/A"} { set note [lindex $gate_details 0] }
        lappend lines [gate_line $key $figure $verdict $note]
        if {$verdict ne "N/A"} {
            foreach detail $gate_details { lappend details "$key  $detail" }
        }
    }

    # Rows of this level and stage that name no gate of it
    set keys [lmap gate $gates { lindex $gate 0 }]
    dict for {key reasons} $rows {
        if {![regexp $::gate_key_pattern $key]} {
            lappend lines [gate_line $key - FAIL "not a gate key"]
            incr failed
        } elseif {[string match flow-$design-$stage-* $key] && $key ni $keys} {
            lappend lines [gate_line $key - FAIL "listed, but the gate does not run here"]
            incr failed
        }
    }

    set out [open $report_dir/${stage}_gates.txt w]
    puts $out [gate_line gate figure verdict note]
    foreach line $lines { puts $out $line }
    if {[llength $details]} {
        puts $out ""
        foreach detail $details { puts $out $detail }
    }
    close $out
    foreach line $lines { puts "gate: $line" }

    if {$failed} { error "$failed gates failed in $design $stage, see $report_dir/${stage}_gates.txt" }
}
