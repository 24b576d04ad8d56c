# ============================================================================
# mmtp_clocks.tcl : control tree delay against the register bus
# ============================================================================

# The control tree is far shallower than the core tree. A chain of delay
# cells between ctrl_clk and its tree brings the control registers' mean
# arrival to that of the core side of the register bus. It is set once the
# trees stand and set again on the routed layout, whose core tree comes out
# faster than its estimate.

proc mean_arrival {pins clock corner} {
    set times [lmap pin $pins { clock_arrival $pin $clock $corner }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Core side less control side, at each corner
proc register_bus_gaps {corners} {
    global regbus_core_registers
    set bus_pins [lmap pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        if {![string match $regbus_core_registers [get_full_name $pin]]} continue
        set pin
    }]
    set control_pins [all_registers -clock ctrl_clk -edge_triggered -clock_pins]
    set gaps {}
    foreach corner $corners {
        dict set gaps $corner [expr {[mean_arrival $bus_pins core_clk $corner] - [mean_arrival $control_pins ctrl_clk $corner]}]
    }
    return $gaps
}

proc largest_gap {gaps} { tcl::mathfunc::max {*}[lmap gap [dict values $gaps] { expr {abs($gap)} }] }

# The chain in order from the port
proc control_chain {} {
    set block [ord::get_db_block]
    set chain {}
    set net [[$block findBTerm ctrl_clk] getNet]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match ctrl_clk_delay* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} break
        lappend chain $next
        set net [[$next findITerm Y] getNet]
    }
    return $chain
}

# A new cell goes right behind the port, next to it.
proc add_control_delay {} {
    global control_delay_cells
    set block [ord::get_db_block]
    set port [[lindex [[$block findBTerm ctrl_clk] getBPins] 0] getBBox]
    set location [list [ord::dbu_to_microns [$port xMin]] [expr {[ord::dbu_to_microns [$port yMin]] - 2.0}]]
    set cell [insert_buffer -net [[[$block findBTerm ctrl_clk] getNet] getName] \
        -buffer_cell [lindex $control_delay_cells 0] \
        -location $location -buffer_name ctrl_clk_delay -net_name ctrl_clk_delayed]
    set_dont_touch $cell
    set output [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
    return [list [[[$block findBTerm ctrl_clk] getNet] getName] [get_full_name $output]]
}

# The second cell of the chain goes, and its loads move to its input net.
# The one behind the port stays, because the tools keep a port's own buffer.
# The cell is unhooked by hand, since the repair commands leave a cell under
# dont_touch in place.
proc remove_control_delay {} {
    set chain [control_chain]
    if {[llength $chain] < 2} { return {} }
    set cell [lindex $chain 1]
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load eq $cell} continue
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $kept
    }
    set touched [list [$input getName]]
    if {[$output getWire] ne "NULL"} { odb::dbWire_destroy [$output getWire] }
    $cell setDoNotTouch 0
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    if {[llength [control_chain]] != [llength $chain] - 1} { error "a delay cell was not removed" }
    return $touched
}

# The first cells of the chain take the first master, the rest the second.
# The two have one footprint, so a swap needs no new wiring.
proc set_control_masters {count_first} {
    global control_delay_cells
    set index 0
    foreach cell [control_chain] {
        set master [lindex $control_delay_cells [expr {$index < $count_first ? 0 : 1}]]
        if {[[$cell getMaster] getName] ne $master} {
            unset_dont_touch [get_cells [$cell getName]]
            replace_cell [get_cells [$cell getName]] $master
            set_dont_touch [get_cells [$cell getName]]
        }
        incr index
    }
}

proc count_first_master {} {
    global control_delay_cells
    llength [lsearch -all [lmap cell [control_chain] { [$cell getMaster] getName }] [lindex $control_delay_cells 0]]
}

# Rising-edge delay of the whole chain at each corner
proc control_chain_delays {corners} {
    set chain [control_chain]
    set delays {}
    foreach corner $corners {
        set first [clock_arrival [get_pins [[lindex $chain 0] getName]/A] ctrl_clk $corner]
        set last  [clock_arrival [get_pins [[lindex $chain end] getName]/Y] ctrl_clk $corner]
        dict set delays $corner [expr {$last - $first}]
    }
    return $delays
}

# The delay of one cell of each master at each corner, read with every cell
# of the chain set to that master.
proc control_cell_delays {corners refresh} {
    global control_delay_cells
    set keep [count_first_master]
    set size [llength [control_chain]]
    set delays {}
    foreach master $control_delay_cells count [list $size 0] {
        set_control_masters $count
        eval $refresh
        dict for {corner delay} [control_chain_delays $corners] {
            dict set delays $master $corner [expr {$delay / $size}]
        }
    }
    set_control_masters $keep
    eval $refresh
    return $delays
}

# The two masters scale differently from SS to FF, so a mix of them can
# match the core tree at both corners, where a chain of one master leaves
# one corner early and the other late. The counts are chosen from the
# measured gaps and cell delays, then set.
proc plan_control_chain {gaps delays} {
    global control_delay_cells control_delay_most
    lassign $control_delay_cells first second
    set size  [llength [control_chain]]
    set count [count_first_master]
    set best {}
    set best_gap 1e9
    for {set total 1} {$total <= $control_delay_most} {incr total} {
        for {set firsts 0} {$firsts <= $total} {incr firsts} {
            set worst 0.0
            dict for {corner gap} $gaps {
                set change [expr {($firsts - $count) * [dict get $delays $first $corner]
                                  + ($total - $firsts - ($size - $count)) * [dict get $delays $second $corner]}]
                set worst [expr {max($worst, abs($gap - $change))}]
            }
            if {$worst < $best_gap - 0.01} {
                set best_gap $worst
                set best [list $total $firsts]
            }
        }
    }
    return $best
}

# Returns the nets whose pins changed.
proc resize_control_chain {total firsts} {
    set touched {}
    while {[llength [control_chain]] < $total} { lappend touched {*}[add_control_delay] }
    while {[llength [control_chain]] > $total} { lappend touched {*}[remove_control_delay] }
    set_control_masters $firsts
    return [lsort -unique $touched]
}

# Each round measures, plans and sets the chain. A round that changes cells
# needs a refresh of the parasitics before the next one.
proc balance_control_tree {corners refresh rounds} {
    if {![llength [control_chain]]} {
        add_control_delay
        eval $refresh
    }
    set touched {}
    for {set round 0} {$round < $rounds} {incr round} {
        set delays [control_cell_delays $corners $refresh]
        lassign [plan_control_chain [register_bus_gaps $corners] $delays] total firsts
        lappend touched {*}[resize_control_chain $total $firsts]
        eval $refresh
    }
    return [lsort -unique $touched]
}

proc report_control_delay {file corners} {
    set out [open $file w]
    set masters [lmap cell [control_chain] { [$cell getMaster] getName }]
    set counts [lmap master [lsort -unique $masters] { format "%d %s" [llength [lsearch -all $masters $master]] $master }]
    puts $out "Register bus arrival with delay cells [join $counts {, }], midway between early and late, in ps.\n"
    puts $out [format "%-6s %12s" corner "core - control"]
    dict for {corner gap} [register_bus_gaps $corners] {
        puts $out [format "%-6s %12.1f" $corner $gap]
    }
    close $out
}
