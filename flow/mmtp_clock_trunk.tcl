# ============================================================================
# mmtp_clock_trunk.tcl : core clock trunk to the tile clock pins
# ============================================================================

# The tile clock pins stand in columns, one pair of facing pins in each bus
# channel. A column node midway between the two channels feeds both pairs
# by vertical stubs of equal length. The column nodes are joined pairwise by
# a tree whose every branch at one level has the same length, so that all 16
# pins see the same cells and the same wire at every corner. A node with one
# child takes a cell of half the drive of one with two, which keeps its
# delay at both corners.

# Tile clock pins by column, from the placed tiles
proc tile_clock_columns {} {
    global trunk_tile_master
    set block [ord::get_db_block]
    set columns {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $trunk_tile_master} continue
        set pin [$inst findITerm core_clk]
        lassign [$pin getAvgXY] found x y
        if {!$found} { error "no position for [$inst getName]/core_clk" }
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        dict lappend columns [expr {round($x)}] [list $pin $x $y]
    }
    lsort -integer -stride 2 -index 0 $columns
}

# Parents of one level: neighbours in pairs, each parent midway between its
# pair. An odd last node gets a parent half the pair spacing towards the
# others, so that its branch is as long as every other branch.
proc trunk_level {positions} {
    set parents {}
    set count [llength $positions]
    set spacing [expr {[lindex $positions 1] - [lindex $positions 0]}]
    for {set index 0} {$index + 1 < $count} {incr index 2} {
        set left [lindex $positions $index]
        set right [lindex $positions [expr {$index + 1}]]
        lappend parents [list [expr {($left + $right) / 2.0}] [list $index [expr {$index + 1}]]]
    }
    if {$count % 2} {
        set last [lindex $positions end]
        lappend parents [list [expr {$last - $spacing / 2.0}] [list [expr {$count - 1}]]]
    }
    return $parents
}

proc new_trunk_cell {name master x y} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    $cell setLocation [expr {[ord::microns_to_dbu $x] - $width / 2}] [expr {[ord::microns_to_dbu $y] - $height / 2}]
    $cell setPlacementStatus PLACED
    return $cell
}

# A net takes its driver's name with a suffix, because a SPEF reader takes
# a node of a net named like an instance for a pin of that instance.
proc new_trunk_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
    $net setSigType CLOCK
    return $net
}

proc build_core_trunk {} {
    global trunk_root_cell trunk_full_cell trunk_half_cell trunk_column_cells trunk_root_offset
    set block [ord::get_db_block]
    set columns [tile_clock_columns]

    # Column nodes midway between the two channels
    set channel_ys {}
    dict for {key pins} $columns {
        foreach pin $pins { lappend channel_ys [lindex $pin 2] }
    }
    set channel_ys [lsort -real $channel_ys]
    set column_y [expr {([lindex $channel_ys 0] + [lindex $channel_ys end]) / 2.0}]

    set nodes {}
    set index 0
    dict for {key pins} $columns {
        set x [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / [llength $pins]}]
        set master [lindex $trunk_column_cells [expr {[llength $pins] > 2 ? 0 : 1}]]
        set cell [new_trunk_cell core_trunk_column_$index $master $x $column_y]
        set net [new_trunk_net core_trunk_column_$index]
        [$cell findITerm Y] connect $net
        foreach pin $pins {
            [lindex $pin 0] disconnect
            [lindex $pin 0] connect $net
        }
        lappend nodes [list $x $cell]
        incr index
    }

    # Pairwise levels up to one node
    set level 1
    while {[llength $nodes] > 1} {
        set positions [lmap node $nodes { lindex $node 0 }]
        set parents {}
        set index 0
        foreach parent [trunk_level $positions] {
            lassign $parent x children
            set master [expr {[llength $children] > 1 ? $trunk_full_cell : $trunk_half_cell}]
            set name core_trunk_${level}_$index
            set cell [new_trunk_cell $name $master $x $column_y]
            set net [new_trunk_net $name]
            [$cell findITerm Y] connect $net
            foreach child $children {
                [[lindex $nodes $child 1] findITerm A] connect $net
            }
            lappend parents [list $x $cell]
            incr index
        }
        set nodes $parents
        incr level
    }

    # Root cell beside the port, driving the top node
    set port [lindex [[$block findBTerm core_clk] getBPins] 0]
    set box [$port getBBox]
    set root [new_trunk_cell core_trunk_root $trunk_root_cell \
        [expr {[ord::dbu_to_microns [$box xMin]] - $trunk_root_offset}] [ord::dbu_to_microns [$box yMin]]]
    set net [new_trunk_net core_trunk_root]
    [$root findITerm Y] connect $net
    [[lindex $nodes 0 1] findITerm A] connect $net
    [$root findITerm A] connect [[$block findBTerm core_clk] getNet]

    # Supplies and legal places, then held
    global_connect
    detailed_placement
    set trunk {}
    foreach inst [$block getInsts] {
        if {![string match core_trunk_* [$inst getName]]} continue
        $inst setPlacementStatus FIRM
        lappend trunk [$inst getName]
        lassign [[$inst findITerm Y] getAvgXY] found x y
        puts [format "%-22s %-22s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    set_dont_touch [get_cells $trunk]
    return $trunk
}

# Tile registers less top registers, in mean arrival at each corner. A tile
# register's arrival is its clock pin's plus the tree inside the tile from
# its timing view.
proc trunk_gaps {corners} {
    global trunk_tile_master
    set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == $trunk_tile_master"] -filter "name == core_clk"]
    set register_pins {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro] || [is_clock_gate $cell]} continue
        lappend register_pins $pin
    }
    set gaps {}
    foreach corner $corners {
        set tiles [lmap pin $tile_pins {
            expr {[clock_arrival $pin core_clk $corner] + [internal_insertion [tile_liberty $corner] [get_property $pin slew_max_rise]]}
        }]
        set registers [lmap pin $register_pins { clock_arrival $pin core_clk $corner }]
        dict set gaps $corner [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles] - [tcl::mathop::+ {*}$registers] / [llength $registers]}]
    }
    return $gaps
}

# The trunk's root cell is chosen so that the tile registers meet the top's
# own registers as closely as the sizes allow at both corners.
proc trim_core_trunk {corners refresh} {
    global trunk_root_cells
    set root [get_cells core_trunk_root]
    unset_dont_touch $root
    set best_master ""
    set best_gap 1e9
    foreach master $trunk_root_cells {
        replace_cell $root $master
        eval $refresh
        set gaps [trunk_gaps $corners]
        set gap [tcl::mathfunc::max {*}[lmap value [dict values $gaps] { expr {abs($value)} }]]
        puts [format "trunk root %-22s tile less top registers: %s" $master \
            [join [lmap {corner value} $gaps { format "%s %+.1f ps" $corner $value }] ", "]]
        if {$gap < $best_gap} { set best_gap $gap; set best_master $master }
    }
    replace_cell $root $best_master
    eval $refresh
    set_dont_touch $root
    puts [format "trunk root: %s, %.1f ps at most between tile and top registers" $best_master $best_gap]
}
