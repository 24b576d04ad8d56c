# ============================================================================
# view_accuracy.tcl : timing views against flat timing of the routed top
# ============================================================================

source flow/platform.tcl

set part    $::env(PART)
set out     $::env(OUT)
set handoff $::env(HANDOFF)
file mkdir [file dirname $out]
file delete $out

# Port groups of the top, each timed in the mode that constrains it
set port_groups {
    func  {
        "hit lanes and strobe" {hit_*}
        "segment output"       {seg_*}
        "AXI4-Lite"            {s_axi_*}
        "resets"               {core_rst_n ctrl_rst_n}
    }
    shift {
        "scan"                 {scan_in* scan_out*}
    }
}

proc to_ps {value} { format %.1f $value }

proc worst_slack {delay args} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] 0]
    if {$path eq ""} { return none }
    to_ps [get_property $path slack]
}

proc split_by_direction {pins} {
    set inputs {}
    set outputs {}
    foreach pin $pins {
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    list $inputs $outputs
}

proc port_slacks {mode} {
    set lines {}
    dict for {group patterns} [dict get $::port_groups $mode] {
        lassign [split_by_direction [get_ports $patterns]] inputs outputs
        foreach {delay check} {max setup min hold} {
            set slacks {}
            if {[llength $inputs]} { lappend slacks [worst_slack $delay -from $inputs] }
            if {[llength $outputs]} { lappend slacks [worst_slack $delay -to $outputs] }
            set slacks [lsearch -all -inline -not $slacks none]
            set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
            lappend lines [join [list port $group $check $worst] \t]
        }
    }
    return $lines
}

# Inputs run from the broadcast's row registers into the tile, outputs from
# the tile's candidate registers to the merge.
proc tile_slacks {} {
    set lines {}
    foreach tile [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mmtp_tile" *] { get_full_name $cell }]] {
        set pins {}
        foreach pin [get_pins $tile/*] {
            if {![regexp {^(core_clk|scan_)} [get_name $pin]]} { lappend pins $pin }
        }
        lassign [split_by_direction $pins] inputs outputs
        foreach side {input output} side_pins [list $inputs $outputs] {
            foreach {delay check} {max setup min hold} {
                lappend lines [join [list tile "$tile $side" $check [worst_slack $delay -through $side_pins]] \t]
            }
        }
    }
    if {![llength $lines]} { error "no mmtp_tile instances" }
    return $lines
}

proc read_corner_libraries {corner} {
    foreach lib [liberty_files $corner] { read_liberty $lib }
    read_liberty $::sram_liberty
}

proc write_lines {lines} {
    set handle [open $::out w]
    puts $handle [join $lines \n]
    close $handle
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]

# ----------------------------------------------------------------------------
# Flat top with every tile
# ----------------------------------------------------------------------------
# The SPEF is read before the SDC, so that the mean-arrival register is
# chosen on extracted clock wires as in the hand-off SDC, and the top's SPEF
# again after it, because a port load set later is not timed until then.
if {$part eq "flat"} {
    read_corner_libraries $corner
    read_verilog $handoff/mmtp_tile/mmtp_tile.v
    read_verilog $handoff/mmtp/mmtp.v
    link_design mmtp
    read_spef $handoff/mmtp/mmtp.spef
    foreach tile [get_cells -filter "ref_name == mmtp_tile" *] {
        read_spef -path [get_full_name $tile] $handoff/mmtp_tile/mmtp_tile.spef
    }
    set clock_tree_built 1
    read_sdc constraints/mmtp_$mode.sdc
    read_spef $handoff/mmtp/mmtp.spef
    set lines [port_slacks $mode]
    if {$mode eq "func"} { lappend lines {*}[tile_slacks] }
    write_lines $lines

# ----------------------------------------------------------------------------
# Top with the tile's timing views
# ----------------------------------------------------------------------------
# The views' arcs carry no derate, so the SDC's derates must reach them as
# any cell. Left out on the tile, they made its outputs 18 to 20 ps
# optimistic against its own flat timing at SS.
} elseif {$part eq "tiles"} {
    read_corner_libraries $corner
    read_liberty $handoff/mmtp_tile/mmtp_tile_$corner.lib
    read_verilog $handoff/mmtp/mmtp.v
    link_design mmtp
    read_spef $handoff/mmtp/mmtp.spef
    set clock_tree_built 1
    read_sdc constraints/mmtp_$mode.sdc
    read_spef $handoff/mmtp/mmtp.spef
    write_lines [tile_slacks]

# ----------------------------------------------------------------------------
# Top's timing view
# ----------------------------------------------------------------------------
# The view is placed in a wrapper with the same ports and timed under the
# hand-off SDC of its mode and corner.
} elseif {$part eq "model"} {
    set handle [open $handoff/mmtp/mmtp.v]
    set declarations {}
    set names {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations $line
            lappend names $name
        } elseif {[llength $declarations] && [regexp {^\s*(wire|assign|endmodule)\M} $line]} {
            break
        }
    }
    close $handle
    set connections [lmap name $names { format ".%s(%s)" $name $name }]
    set wrapper [file rootname $out].v
    set handle [open $wrapper w]
    puts $handle "module mmtp_view ([join $names {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  mmtp u_view ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle

    read_corner_libraries $corner
    read_liberty $handoff/mmtp/mmtp_$corner.lib
    read_verilog $wrapper
    link_design mmtp_view
    read_sdc $handoff/mmtp/mmtp_${mode}_$corner.sdc
    write_lines [port_slacks $mode]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
} elseif {$part eq "table"} {
    set results [file dirname $out]
    set lines {}
    set optimistic {}
    set missing {}
    foreach corner {SS FF} {
        set values {}
        foreach {source file_name} [list flat flat_func_$corner flat flat_shift_$corner model tiles_func_$corner \
                                         model model_func_$corner model model_shift_$corner] {
            set path $results/$file_name.txt
            if {![file exists $path]} {
                lappend missing $path
                continue
            }
            set handle [open $path]
            foreach line [split [string trim [read $handle]] \n] {
                lassign [split $line \t] kind key check slack
                dict set values $kind $key $check $source $slack
            }
            close $handle
        }

        lappend lines "Top ports at $corner (worst slack in ps)" ""
        lappend lines [format "%-22s %-6s %9s %9s %13s" group check model flat "model - flat"]
        foreach group [concat [dict keys [dict get $port_groups func]] [dict keys [dict get $port_groups shift]]] {
            foreach check {setup hold} {
                set model none
                set flat none
                if {[dict exists $values port $group $check model]} { set model [dict get $values port $group $check model] }
                if {[dict exists $values port $group $check flat]} { set flat [dict get $values port $group $check flat] }
                set difference -
                if {$flat eq "none" && $model eq "none"} {
                    lappend missing "$group $check at $corner"
                } elseif {$model eq "none"} {
                    set difference "no arc"
                    lappend optimistic "$group $check at $corner: the view has no arc, flat slack $flat ps"
                } elseif {$flat ne "none"} {
                    set difference [to_ps [expr {$model - $flat}]]
                    if {$difference > 0} { lappend optimistic "$group $check at $corner: $difference ps" }
                }
                lappend lines [format "%-22s %-6s %9s %9s %13s" $group $check $model $flat $difference]
            }
        }

        # Worst over the 16 instances, and the instance whose view errs most
        # to the optimistic side
        lappend lines "" "Tile boundaries at $corner (worst slack in ps over all instances)" ""
        lappend lines [format "%-8s %-6s %9s %9s %13s  %s" side check model flat "model - flat" "most optimistic instance"]
        foreach side {input output} {
            foreach check {setup hold} {
                set model {}
                set flat {}
                set largest {}
                foreach key [dict keys [dict get $values tile]] {
                    if {[lindex $key 1] ne $side} continue
                    set pair [dict get $values tile $key $check]
                    if {![dict exists $pair model] || ![dict exists $pair flat]
                        || "none" in [list [dict get $pair model] [dict get $pair flat]]} {
                        lappend missing "[lindex $key 0] $side $check at $corner"
                        continue
                    }
                    lappend model [dict get $pair model]
                    lappend flat [dict get $pair flat]
                    set difference [expr {[dict get $pair model] - [dict get $pair flat]}]
                    if {$largest eq "" || $difference > [lindex $largest 0]} { set largest [list $difference [lindex $key 0]] }
                }
                if {![llength $model]} continue
                set worst_model [tcl::mathfunc::min {*}$model]
                set worst_flat [tcl::mathfunc::min {*}$flat]
                lassign $largest difference instance
                lappend lines [format "%-8s %-6s %9s %9s %13s  %s %s ps" $side $check [to_ps $worst_model] \
                                   [to_ps $worst_flat] [to_ps [expr {$worst_model - $worst_flat}]] $instance [to_ps $difference]]
                if {$difference > 0.05} {
                    lappend optimistic "tile $side $check at $corner: $instance [to_ps $difference] ps"
                }
            }
        }
        lappend lines ""
    }

    lappend lines "Optimistic views (model slack above flat slack)" ""
    if {[llength $optimistic]} {
        foreach item $optimistic { lappend lines "  $item" }
    } else {
        lappend lines "  none"
    }
    lappend lines ""
    if {[llength $missing]} {
        foreach item $missing { lappend lines "FAIL: no slack for $item" }
    } else {
        lappend lines "PASS: every group compared at SS and FF"
    }
    write_lines $lines
    puts [join $lines \n]
    exit [expr {[llength $missing] ? 1 : 0}]
} else {
    error "unknown part $part"
}
