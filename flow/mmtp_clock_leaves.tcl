# ============================================================================
# mmtp_clock_leaves.tcl : core tree leaves evened out on extracted wires
# ============================================================================
# The tree builder and the routed clock repair judge skew on their own wire
# estimates and extraction. On sign-off's extraction the top's registers
# spread over 33.6 ps at SS in run D7: the merge's gated slot registers came
# first and its gated copies last. The merge's registers of one clock gate
# lie up to 80 um apart in the hub, and the gates' leaf buffers were
# legalized into the free row at the trunk, so that the gated branches carry
# wire of very different lengths.
#
# Here every register group (the registers on one leaf net) is held against
# the median arrival of all the top's registers at SS and FF, on the
# extracted wires of the routed layout:
#   - the cells two levels above the leaf drivers, then one level above,
#     then the leaf drivers themselves, each take the master of their own
#     kind and flavour that brings their registers nearest to the median at
#     both corners, while the registers' clock slew stays within the limit
#     and the registers under the cell's parent get no further from it;
#   - a branch that is still late by more than the window, and that one
#     buffer stage less would not leave early, takes its clock from the
#     input of the buffer above it.
# Each round routes the changed nets again and extracts.

# Leaf drivers of a clock's registers: driver instance name -> clock pins
proc clock_leaf_groups {clock} {
    set block [ord::get_db_block]
    set groups {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro]} continue
        set inst [$block findInst [get_full_name $cell]]
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict lappend groups [[$iterm getInst] getName] [get_full_name $pin] }
        }
    }
    return $groups
}

# The clock input of a buffer or clock gate
proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

# The cell that drives a cell's clock input, or "" at the root
proc clock_parent {name} {
    set iterm [clock_input [[ord::get_db_block] findInst $name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [[$other getInst] getName] }
    }
    return ""
}

proc is_tree_cell {name} {
    regexp {^(BUF|ICG)} [[[[ord::get_db_block] findInst $name] getMaster] getName]
}

# Cones of the tree cells up to three levels above the registers. Returns
# the cones (name -> clock pins), each cell's parent, and the cells of each
# level from the leaf drivers up, each cell at its lowest level.
proc clock_cones {groups} {
    set cones {}
    set parent_of {}
    set levels [list [dict keys $groups] {} {}]
    set placed [dict keys $groups]
    dict for {driver pins} $groups {
        set cell $driver
        for {set level 0} {$level < 3} {incr level} {
            dict lappend cones $cell {*}$pins
            if {![dict exists $parent_of $cell]} { dict set parent_of $cell [clock_parent $cell] }
            set parent [dict get $parent_of $cell]
            if {$parent eq "" || ![is_tree_cell $parent] || $level == 2} break
            if {$parent ni $placed} {
                lset levels [expr {$level + 1}] [concat [lindex $levels [expr {$level + 1}]] [list $parent]]
                lappend placed $parent
            }
            set cell $parent
        }
    }
    list $cones $parent_of $levels
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Arrivals of a group's pins at each corner: corner -> list
proc group_arrivals {pins corners} {
    set times {}
    foreach corner $corners {
        dict set times $corner [lmap pin $pins { clock_arrival [get_pins $pin] core_clk $corner }]
    }
    return $times
}

# Least and largest offset of a group from the targets, over both corners
proc group_offsets {pins targets} {
    set least 1e9
    set most -1e9
    dict for {corner times} [group_arrivals $pins [dict keys $targets]] {
        set target [dict get $targets $corner]
        foreach time $times {
            set least [expr {min($least, $time - $target)}]
            set most  [expr {max($most, $time - $target)}]
        }
    }
    list $least $most
}

proc group_deviation {pins targets} {
    lassign [group_offsets $pins $targets] least most
    expr {max(-$least, $most)}
}

proc group_slew {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins { get_property [get_pins $pin] slew_max_rise }]
}

proc clock_targets {groups corners} {
    set pins [concat {*}[dict values $groups]]
    set targets {}
    dict for {corner times} [group_arrivals $pins $corners] { dict set targets $corner [median $times] }
    return $targets
}

# Masters a tree cell may take: its own kind in its own flavour
proc leaf_masters {master} {
    global leaf_buffer_sizes leaf_gate_sizes
    if {![regexp {^(BUF|ICG)\w+_ASAP7_75t_(\w+)$} $master -> kind flavour]} { return {} }
    set sizes [expr {$kind eq "BUF" ? $leaf_buffer_sizes : $leaf_gate_sizes}]
    lmap size $sizes { format %s%s_ASAP7_75t_%s $kind $size $flavour }
}

# One pass over the cells of one level whose registers lie further than
# the window from the targets. A cell takes the master that brings its own
# registers nearest, as long as the registers under its parent (its
# siblings' too, up to the given count) get no further from the targets:
# a larger cell loads its parent's net and slows its siblings. Returns the
# cells that changed master and the pass's lines of report.
proc size_clock_cells {cells cones parent_of targets window slew_limit most_scope} {
    set changed {}
    set lines {}
    foreach driver $cells {
        set pins [dict get $cones $driver]
        if {[llength $pins] > $most_scope} continue
        set before [group_deviation $pins $targets]
        if {$before <= $window} continue
        set parent [dict get $parent_of $driver]
        set scope $pins
        if {[dict exists $cones $parent] && [llength [dict get $cones $parent]] <= $most_scope} {
            set scope [dict get $cones $parent]
        }
        set scope_before [group_deviation $scope $targets]
        set cell [get_cells $driver]
        set master [get_property $cell ref_name]
        set best $master
        set best_deviation $before
        foreach candidate [leaf_masters $master] {
            if {$candidate eq $master} continue
            replace_cell $cell $candidate
            set deviation [group_deviation $pins $targets]
            if {$deviation < $best_deviation - 0.5 && [group_slew $pins] <= $slew_limit
                && [group_deviation $scope $targets] <= $scope_before + 0.2} {
                set best $candidate
                set best_deviation $deviation
            }
        }
        replace_cell $cell $best
        lappend lines [format "size    %-52s %4d %-22s %-22s %6.1f %6.1f" $driver [llength $pins] \
            [string map {_ASAP7_75t ""} $master] [string map {_ASAP7_75t ""} $best] $before $best_deviation]
        if {$best ne $master} { lappend changed $driver }
    }
    list $changed $lines
}

# Late branches one buffer stage up. The branch's head is the clock gate
# above the leaf driver, or the leaf driver itself where no gate is. Its
# gain is read as the arrival at its clock input less that at the input of
# the buffer above it, at SS; the new wire is left to the next round.
# Returns the nets whose pins changed and the lines of report.
proc lift_late_branches {groups targets window} {
    set block [ord::get_db_block]
    set corner [lindex [dict keys $targets] 0]
    set branches {}
    dict for {driver pins} $groups {
        set head $driver
        set parent [clock_parent $driver]
        if {$parent ne "" && [string match ICG* [[[$block findInst $parent] getMaster] getName]]} { set head $parent }
        dict lappend branches $head {*}$pins
    }
    set touched {}
    set lines {}
    dict for {head pins} $branches {
        lassign [group_offsets $pins $targets] least most
        if {$most <= $window} continue
        set parent [clock_parent $head]
        if {$parent eq "" || ![string match BUF* [[[$block findInst $parent] getMaster] getName]]} continue
        set head_input [clock_input [$block findInst $head]]
        set parent_input [clock_input [$block findInst $parent]]
        set upper [$parent_input getNet]
        if {$upper eq "NULL"} continue
        # A buffer left with no load would hang in the tree.
        set parent_loads [llength [lmap iterm [[[[$block findInst $parent] findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]]
        if {$parent_loads < 2} continue
        set gain [expr {[clock_arrival [get_pins $head/[[$head_input getMTerm] getName]] core_clk $corner]
                        - [clock_arrival [get_pins $parent/[[$parent_input getMTerm] getName]] core_clk $corner]}]
        if {$least - $gain < -$window || $most - $gain >= $most - 1.0} {
            lappend lines [format "keep    %-52s %4d late %5.1f, %5.1f above would leave it %5.1f early" \
                $head [llength $pins] $most $gain [expr {$gain - $least}]]
            continue
        }
        set lower [$head_input getNet]
        $head_input disconnect
        $head_input connect $upper
        lappend touched [$lower getName] [$upper getName]
        lappend lines [format "lift    %-52s %4d late %5.1f, from %s to %s (%.1f ps above)" \
            $head [llength $pins] $most [$lower getName] [$upper getName] $gain]
    }
    list [lsort -unique $touched] $lines
}

# Nets of the given cells
proc cell_nets {names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
        }
    }
    return $nets
}

# Legalizes the edited cells with every other cell held, and routes again
# each net whose pins changed or moved.
proc route_clock_edits {touched report_file} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { dict set before [$inst getName] [$inst getLocation] }
    }
    detailed_placement
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} { lappend moved $name }
    }
    set nets [lsort -unique [concat $touched [cell_nets $moved]]]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_file
    puts "clock leaves: [llength $moved] cells moved, [llength $nets] nets routed again"
}

# Rounds of sizing (and lifting in the first), each routed and extracted by
# the refresh script. Writes a report and returns its lines.
proc balance_core_leaves {corners window slew_limit rounds refresh report_file drc_file} {
    set lines {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set groups [clock_leaf_groups core_clk]
        set targets [clock_targets $groups $corners]
        set pins [concat {*}[dict values $groups]]
        lassign [group_offsets $pins $targets] least most
        lappend lines [format "round %d: %d leaves, median %s, registers from %+.1f to %+.1f ps" $round \
            [dict size $groups] [join [lmap {corner time} $targets { format "%s %.1f" $corner $time }] {, }] $least $most]
        global_route -start_incremental
        set touched {}
        lassign [clock_cones $groups] cones parent_of levels
        foreach level {2 1 0} {
            lassign [size_clock_cells [lindex $levels $level] $cones $parent_of $targets $window $slew_limit 600] \
                changed level_lines
            lappend lines {*}$level_lines
            lappend touched {*}[cell_nets $changed]
        }
        if {$round == 1} {
            lassign [lift_late_branches $groups $targets $window] lifted lift_lines
            lappend lines {*}$lift_lines
            lappend touched {*}$lifted
        }
        route_clock_edits [lsort -unique $touched] $drc_file
        eval $refresh
    }
    set groups [clock_leaf_groups core_clk]
    set targets [clock_targets $groups $corners]
    lassign [group_offsets [concat {*}[dict values $groups]] $targets] least most
    lappend lines [format "after %d rounds: registers from %+.1f to %+.1f ps of the median" $rounds $least $most]
    set out [open $report_file w]
    puts $out [join $lines \n]
    close $out
    return $lines
}
