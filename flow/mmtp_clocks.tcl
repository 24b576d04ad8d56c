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

proc control_delay_cells {} {
    lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
        if {![string match ctrl_clk_delay* [$inst getName]]} continue
        $inst getName
    }]
}

# A new cell goes right behind the port, next to it.
proc add_control_delay {} {
    global control_delay_cell
    set block [ord::get_db_block]
    set port [[lindex [[$block findBTerm ctrl_clk] getBPins] 0] getBBox]
    set location [list [ord::dbu_to_microns [$port xMin]] [expr {[ord::dbu_to_microns [$port yMin]] - 2.0}]]
    set cell [insert_buffer -net [[[$block findBTerm ctrl_clk] getNet] getName] -buffer_cell $control_delay_cell \
        -location $location -buffer_name ctrl_clk_delay -net_name ctrl_clk_delayed]
    set_dont_touch $cell
    set output [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
    return [list [[[$block findBTerm ctrl_clk] getNet] getName] [get_full_name $output]]
}

# A cell that another delay cell drives goes; the one behind the port stays,
# because the tools keep a port's own buffer.
proc remove_control_delay {} {
    set block [ord::get_db_block]
    set before [llength [control_delay_cells]]
    foreach name [control_delay_cells] {
        set input [[[$block findInst $name] findITerm A] getNet]
        foreach iterm [$input getITerms] {
            if {![$iterm isOutputSignal] || ![string match ctrl_clk_delay* [[$iterm getInst] getName]]} continue
            set output [[[$block findInst $name] findITerm Y] getNet]
            set touched [list [$input getName] [$output getName]]
            unset_dont_touch [get_cells $name]
            remove_buffers [list $name]
            if {[llength [control_delay_cells]] != $before - 1} { error "delay cell $name was not removed" }
            return $touched
        }
    }
    return {}
}

# Adds or removes one cell at a time while the largest gap over the corners
# keeps falling. A change that makes it worse is taken back. Returns the
# nets whose pins changed.
proc balance_control_tree {corners refresh} {
    global control_delay_most
    set touched {}
    set gaps [register_bus_gaps $corners]
    foreach direction {add remove} {
        while {1} {
            set before [largest_gap $gaps]
            if {$direction eq "add" && [llength [control_delay_cells]] >= $control_delay_most} break
            set nets [${direction}_control_delay]
            if {![llength $nets]} break
            eval $refresh
            set trial [register_bus_gaps $corners]
            if {[largest_gap $trial] >= $before} {
                lappend touched {*}[[dict get {add remove_control_delay remove add_control_delay} $direction]]
                eval $refresh
                break
            }
            lappend touched {*}$nets
            set gaps $trial
        }
    }
    return [lsort -unique $touched]
}

proc report_control_delay {file corners} {
    set out [open $file w]
    puts $out "Register bus arrival with [llength [control_delay_cells]] delay cells, midway between early and late, in ps.\n"
    puts $out [format "%-6s %12s" corner "core - control"]
    dict for {corner gap} [register_bus_gaps $corners] {
        puts $out [format "%-6s %12.1f" $corner $gap]
    }
    close $out
}
