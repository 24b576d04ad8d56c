# ============================================================================
# clock_figures.tcl : insertion delay, skew and port register spread
# ============================================================================

# Sign-off counts the registers of one level only. These procs add the tile
# pins with the tile's own insertion from its timing view, and the SRAM
# clock pins, so that the top's figures cover every sink of its trees.

# Rising-edge arrival at a pin, midway between early and late
proc clock_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2}
}

# Tree delay inside a hardened block at a given input slew, midway between
# the least and the largest path of its timing view.
proc internal_insertion {liberty slew} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set found {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
        if {![regexp $pattern $text -> template values]} { error "no $kind in $liberty" }
        set values [split $values ,]
        if {$template eq "scalar"} {
            lappend found [lindex $values 0]
            continue
        }
        set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> slews]} { error "no template $template in $liberty" }
        lappend found [interpolate [split $slews ,] $values $slew]
    }
    expr {([lindex $found 0] + [lindex $found 1]) / 2}
}

proc interpolate {points values at} {
    set last [expr {[llength $points] - 1}]
    for {set index 0} {$index < $last - 1} {incr index} {
        if {$at <= [lindex $points [expr {$index + 1}]]} break
    }
    lassign [lrange $points $index [expr {$index + 1}]] x0 x1
    lassign [lrange $values $index [expr {$index + 1}]] y0 y1
    expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

proc is_clock_gate {cell} { string match ICG* [get_property $cell ref_name] }

# Clock pins of the registers behind the ports, from the timed paths
proc port_register_pins {} {
    set pins {}
    set inputs [lmap port [all_inputs -no_clocks] { set port }]
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend pins {*}[register_clock_pin [get_property $path endpoint]]
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend pins {*}[register_clock_pin [get_property $path startpoint]]
    }
    lsort -unique $pins
}

proc register_clock_pin {pin} {
    if {[get_property $pin is_port]} { return {} }
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro]} { return {} }
    lmap clock [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] { get_full_name $clock }
}

proc stats {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [lindex $sorted 0] $mean [lindex $sorted end]
}

# Writes one row a clock and corner, and the macro pins of the top
proc report_clock_figures {stage corners} {
    global report_dir
    set port_pins [port_register_pins]
    set out [open $report_dir/${stage}_clocks.txt w]
    puts $out "Clock arrival at the register clock pins, midway between early and late, in ps."
    puts $out "Port spread is the largest distance of a port register from the mean, and its"
    puts $out "limit is 5% of the period or 30 ps, whichever is larger.\n"
    puts $out [format "%-9s %-6s %9s %9s %9s %9s %9s %9s %9s %9s" \
        clock corner registers earliest mean latest skew "port regs" spread limit]
    set macro_rows {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set limit [expr {max(0.05 * [get_property $clock period], 30.0)}]
        set sinks [all_registers -rise_clock $clock -edge_triggered -clock_pins]
        set registers {}
        set macros {}
        foreach pin $sinks {
            set cell [get_property $pin instance]
            if {[get_property $cell is_macro]} {
                lappend macros $pin [get_property $cell ref_name]
            } elseif {![is_clock_gate $cell]} {
                lappend registers [get_full_name $pin]
            }
        }
        foreach corner $corners {
            set times {}
            set at_ports {}
            foreach pin $registers {
                set time [clock_arrival [get_pins $pin] $name $corner]
                if {$time eq ""} continue
                dict set times $pin $time
            }
            if {![dict size $times]} continue
            lassign [stats [dict values $times]] earliest mean latest
            set spread 0.0
            set counted 0
            foreach pin $port_pins {
                if {![dict exists $times $pin]} continue
                incr counted
                set spread [expr {max($spread, abs([dict get $times $pin] - $mean))}]
            }
            puts $out [format "%-9s %-6s %9d %9.1f %9.1f %9.1f %9.1f %9d %9.1f %9.1f" $name $corner \
                [dict size $times] $earliest $mean $latest [expr {$latest - $earliest}] $counted $spread $limit]
            dict set ::clock_means $name $corner $mean
            # The timer gives the pin's slew at the slowest corner only, which
            # puts the faster corners' tile figures a few ps late.
            foreach {pin master} $macros {
                set time [clock_arrival $pin $name $corner]
                set inside 0.0
                if {$master eq "mmtp_tile"} {
                    set inside [internal_insertion [tile_liberty $corner] [get_property $pin slew_max_rise]]
                }
                dict lappend macro_rows [list $name $corner $master] [list $time $inside]
            }
        }
    }
    if {[dict size $macro_rows]} {
        puts $out "\nMacro clock pins, with the tree inside each tile from its timing view, in ps."
        puts $out [format "%-9s %-6s %-16s %6s %9s %9s %9s %9s %9s" clock corner macro count "pin first" "pin last" inside \
            "reg first" "reg last"]
        dict for {key rows} $macro_rows {
            lassign $key name corner master
            lassign [stats [lmap row $rows { lindex $row 0 }]] first mean last
            lassign [stats [lmap row $rows { lindex $row 1 }]] least middle most
            lassign [stats [lmap row $rows { tcl::mathop::+ {*}$row }]] early average late
            puts $out [format "%-9s %-6s %-16s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $name $corner $master [llength $rows] \
                $first $last $middle $early $late]
        }
    }
    close $out
}
