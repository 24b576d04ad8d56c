# ============================================================================
# flat_timing.tcl : flat timing of the top with all tiles
# ============================================================================
# Runs in sta from the repository root, one corner a session. The Makefile
# passes CORNER, SDC, TOP_NETLIST, TILE_NETLIST, FLAT_SPEF, FLAT_PARTS and
# REPORT.

source flow/platform.tcl

set corner $::env(CORNER)
set report $::env(REPORT)
file mkdir [file dirname $report]

set lines {}
set failures {}

proc out {text} { lappend ::lines $text }
proc fail {text} { lappend ::failures $text }

proc to_ps {value} { format %.1f $value }

set started [clock seconds]

proc progress {text} {
    puts [format "flat timing: %4d s  %s" [expr {[clock seconds] - $::started}] $text]
    flush stdout
}

# Cells on a path and the share of them that are SLVT
proc path_cells {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set instance [[get_property $point pin] instance]
        dict set cells [get_full_name $instance] [get_property $instance ref_name]
    }
    return $cells
}

proc slvt_share {path_end} {
    set cells [path_cells $path_end]
    set slvt 0
    dict for {name master} $cells {
        if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    }
    expr {100.0 * $slvt / max(1, [dict size $cells])}
}

# sta's with_output_to_variable runs its body in its own scope and hides
# errors, so commands whose output is read run through this instead.
proc captured {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
}

proc worst_path {delay args} {
    lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] 0
}

proc run {} {
    global corner

    # ------------------------------------------------------------------------
    # Design
    # ------------------------------------------------------------------------
    # The tile's timing view is not read, so every u_tile_N links to the
    # tile's own netlist.
    foreach lib [liberty_files $corner] { read_liberty $lib }
    read_liberty $::sram_liberty
    read_verilog $::env(TILE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design mmtp
    progress "linked"

    # The top's hand-off SDC holds the port budgets against the clock
    # arrival of the top's own reference register, as its sign-off times
    # them. The project's SDC would take the mean over the tiles' registers.
    read_sdc $::env(SDC)

    set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mmtp_tile" *] { get_full_name $cell }]]
    if {[llength $tiles] != 16} { error "found [llength $tiles] tile instances, expected 16" }

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------
    # One flat SPEF holds every boundary net as one network, joined at the
    # tile pin. A SPEF from another version of the layout names nets and
    # pins that the netlist lacks, and the reader only warns of them.
    set text [captured read_spef $::env(FLAT_SPEF)]
    set mismatches [regexp -all -inline -line {^Warning.*$} $text]
    progress "parasitics read"

    # A driver without parasitics counts only where its net has a load.
    set text [captured report_parasitic_annotation -report_unannotated]
    set missing 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set own [get_full_name [$pin instance]]
        } else {
            set pin [get_ports -quiet $name]
            set own ""
        }
        if {![llength $pin]} { error "unparsed line of the annotation report: $line" }
        # Internal arcs of the driver (a full adder's CON to SN) are no load.
        foreach load [get_fanout -from $pin -flat -pin_levels 1] {
            if {[get_full_name $load] eq $name} continue
            if {$own ne "" && [get_full_name [$load instance]] eq $own} continue
            incr missing
            break
        }
    }

    # Every net through a tile pin must carry both parts of its wire: the
    # annotated capacitance against the sum of the two extracted totals.
    set boundary {}
    foreach tile $tiles {
        foreach pin [get_pins $tile/*] {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} { dict set boundary [get_full_name [$net highest_connected_net]] 1 }
        }
    }
    set handle [open $::env(FLAT_PARTS)]
    set header [gets $handle]
    if {[lindex [split $header \t] 0] ne "net"} { error "no header in $::env(FLAT_PARTS)" }
    set parts {}
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] < 5 || ([llength $fields] - 2) % 3} { error "unparsed line of $::env(FLAT_PARTS): $line" }
        set sum [lindex $fields 1]
        foreach {instance port part} [lrange $fields 2 end] { set sum [expr {$sum + $part}] }
        dict set parts [lindex $fields 0] [expr {$sum * 1e-12}]
    }
    close $handle
    set cap_faults {}
    set worst_error 0.0
    dict for {name expected} $parts {
        set net [get_nets -quiet $name]
        if {![llength $net]} {
            lappend cap_faults "$name: not in the netlist"
            continue
        }
        set annotated [$net wire_capacitance [sta::cmd_scene] max]
        set error [expr {abs($annotated - $expected) / $expected}]
        set worst_error [expr {max($worst_error, $error)}]
        if {$error > 0.01} {
            lappend cap_faults [format "%s: %.4f fF annotated, %.4f fF in its parts" $name [expr {$annotated * 1e15}] [expr {$expected * 1e15}]]
        }
    }
    foreach name [dict keys $boundary] {
        if {![dict exists $parts $name]} { lappend cap_faults "$name: crosses a tile pin but has no parts" }
    }
    progress "boundary capacitance checked"

    out "Flat timing of mmtp at $corner"
    out ""
    out [format "%-28s %s" "constraints" $::env(SDC)]
    out [format "%-28s %s" "top netlist" $::env(TOP_NETLIST)]
    out [format "%-28s %s" "tile netlist" $::env(TILE_NETLIST)]
    out [format "%-28s %s" "parasitics" $::env(FLAT_SPEF)]
    out [format "%-28s %s" "parasitics from" "top and tile extracted, boundary nets joined"]
    set ideal [lsearch -all -inline -not [lmap clock [all_clocks] { $clock is_propagated }] 1]
    out [format "%-28s %s" "clocks" [expr {[llength $ideal] ? "ideal" : "propagated"}]]
    out [format "%-28s %d" "unmatched SPEF lines" [llength $mismatches]]
    out [format "%-28s %d" "loaded drivers without RC" $missing]
    out [format "%-28s %d of %d within 1%% (worst %.4f%%)" "boundary net capacitance" \
             [expr {[dict size $boundary] - [llength $cap_faults]}] [dict size $boundary] [expr {100 * $worst_error}]]
    foreach line [lrange $mismatches 0 4] { out "  $line" }
    foreach line [lrange $cap_faults 0 4] { out "  $line" }
    if {[llength $mismatches]} { fail "[llength $mismatches] SPEF lines do not match the netlists" }
    if {$missing} { fail "$missing loaded drivers have no parasitics" }
    if {[llength $cap_faults]} { fail "[llength $cap_faults] boundary nets do not carry both parts of their capacitance" }

    # ------------------------------------------------------------------------
    # Road loops
    # ------------------------------------------------------------------------
    # A road's mask and sums feed back into themselves through the accept
    # gating and the adders, one core cycle at a time.
    out ""
    out "Road loops (worst path from a road's mask and sum registers back to the same road's)"
    out ""
    out [format "%-10s %-6s %10s %11s  %-12s %5s  %s" instance corner "slack ps" "SLVT share" road cells "start register -> end register"]
    set road_count ""
    foreach tile $tiles {
        set roads {}
        foreach cell [get_cells $tile/*] {
            if {[regexp {^g_road\[(\d+)\]\.u_road\.(mask|sum_h|g_stereo\.sum_u|g_stereo\.sum_v)\[} [get_name $cell] -> road]} {
                dict lappend roads $road $cell
            }
        }
        if {![dict size $roads]} { error "no road registers found in $tile" }
        if {$road_count eq ""} { set road_count [dict size $roads] }
        if {[dict size $roads] != $road_count} { error "$tile has [dict size $roads] roads, not $road_count" }

        # The roads share no state, so the worst path among all road
        # registers is the worst loop, and it must start and end in one road.
        set cells [concat {*}[dict values $roads]]
        set path [worst_path max -from $cells -to $cells]
        if {$path eq ""} { error "no road loop path in $tile" }
        regexp {g_road\[(\d+)\]} [get_full_name [get_property $path startpoint]] -> start_road
        regexp {g_road\[(\d+)\]} [get_full_name [get_property $path endpoint]] -> end_road
        if {$start_road ne $end_road} { error "worst road path in $tile runs from road $start_road to road $end_road" }
        set slack [get_property $path slack]
        set share [slvt_share $path]
        set count [dict size [path_cells $path]]
        set start [get_full_name [[get_property $path startpoint] instance]]
        set end [get_full_name [[get_property $path endpoint] instance]]
        out [format "%-10s %-6s %10s %9.1f %%  %-12s %5d  %s -> %s" $tile $corner [to_ps $slack] $share \
                 "g_road\[$end_road\]" $count $start $end]
        progress "$tile loop [to_ps $slack] ps"
        if {$slack < 0} { fail "$tile road loop slack [to_ps $slack] ps" }
    }
    out ""
    out "Road registers per tile: $road_count (the roads and a guard road at each end)"
    progress "road loops done"

    # ------------------------------------------------------------------------
    # Register-bus crossings
    # ------------------------------------------------------------------------
    out ""
    out "Register-bus crossings (worst path each way)"
    out ""
    out [format "%-9s %-9s %-6s %10s  %s" from to check "slack ps" "startpoint -> endpoint"]
    foreach {from to} {ctrl_clk core_clk core_clk ctrl_clk} {
        foreach {delay check} {max setup min hold} {
            set path [worst_path $delay -from [get_clocks $from] -to [get_clocks $to]]
            if {$path eq ""} { error "no $check path from $from to $to" }
            out [format "%-9s %-9s %-6s %10s  %s -> %s" $from $to $check [to_ps [get_property $path slack]] \
                     [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }

    # ------------------------------------------------------------------------
    # Whole design
    # ------------------------------------------------------------------------
    out ""
    out "Whole design (worst path of each check)"
    out ""
    out [format "%-6s %10s  %s" check "slack ps" "startpoint -> endpoint"]
    foreach {delay check} {max setup min hold} {
        set path [worst_path $delay]
        if {$path eq ""} { error "no $check path in the design" }
        out [format "%-6s %10s  %s -> %s" $check [to_ps [get_property $path slack]] \
                 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }

    # ------------------------------------------------------------------------
    # Tile boundaries
    # ------------------------------------------------------------------------
    # Inputs run from the broadcast's row registers to the tile's input
    # registers, outputs from the tile's candidate registers to the merge.
    out ""
    out "Tile boundaries (worst slack in ps through the tile's functional pins)"
    out ""
    out [format "%-10s %-6s %10s %10s %10s %10s" instance corner "in setup" "in hold" "out setup" "out hold"]
    foreach tile $tiles {
        set inputs {}
        set outputs {}
        foreach pin [get_pins $tile/*] {
            set port [get_name $pin]
            if {[regexp {^(core_clk|scan_)} $port]} continue
            if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
        }
        set row [format "%-10s %-6s" $tile $corner]
        foreach pins [list $inputs $outputs] side {input output} {
            foreach delay {max min} {
                set path [worst_path $delay -through $pins]
                if {$path eq ""} { error "no $delay path through the ${side}s of $tile" }
                append row [format " %10s" [to_ps [get_property $path slack]]]
            }
        }
        out $row
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Any error leaves a report that says so and fails the run.
if {[catch run message]} { fail "not produced: $message" }

out ""
if {[llength $failures]} {
    foreach failure $failures { out "FAIL: $failure" }
} else {
    out "PASS: every road loop meets timing at $corner"
}
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
