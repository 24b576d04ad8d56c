# ============================================================================
# view_accuracy.tcl : timing views against flat timing of the routed top
# ============================================================================

source flow/platform.tcl

set part    $::env(PART)
set out     $::env(OUT)
set handoff $::env(HANDOFF)
file mkdir [file dirname $out]
file delete $out

# Port groups of the top, each timed in the mode that constrains it. A group
# with ports of both directions is compared for each direction apart.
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

# Limits of the comparison in ps: a view may be no more optimistic than the
# first, and more pessimism than the second is listed with the group.
set optimism_limit   2.0
set pessimism_limit 10.0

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
        foreach side {inputs outputs} ports [list $inputs $outputs] option {-from -to} {
            if {![llength $ports]} continue
            set name [expr {[llength $inputs] && [llength $outputs] ? "$group $side" : $group}]
            foreach {delay check} {max setup min hold} {
                lappend lines [join [list port $name $check [worst_slack $delay $option $ports]] \t]
            }
        }
    }
    return $lines
}

# Inputs run from the broadcast's row registers into the tile, outputs from
# the tile's candidate registers to the merge. In shift mode the chains
# enter and leave each tile through its scan pins.
proc tile_slacks {mode} {
    set lines {}
    foreach tile [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mmtp_tile" *] { get_full_name $cell }]] {
        set pins {}
        foreach pin [get_pins $tile/*] {
            set name [get_name $pin]
            if {$mode eq "func" && ![regexp {^(core_clk|scan_)} $name]} { lappend pins $pin }
            if {$mode eq "shift" && [regexp {^scan_(in|out)} $name]} { lappend pins $pin }
        }
        lassign [split_by_direction $pins] inputs outputs
        foreach side {input output} side_pins [list $inputs $outputs] {
            foreach {delay check} {max setup min hold} {
                lappend lines [join [list tile "$tile $mode $side" $check [worst_slack $delay -through $side_pins]] \t]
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
# The flat top is timed under the top's hand-off SDC, whose port delays hold
# the clock arrival of the register that the top's own sign-off took as its
# reference. With the project's SDC, the mean would be taken over the tiles'
# registers as well, which arrive up to 19 ps later than the top's.
# Each boundary net is one RC network in the flat SPEF, and the SPEF is read
# after the SDC so that the port loads are timed.
if {$part eq "flat"} {
    read_corner_libraries $corner
    read_verilog $handoff/mmtp_tile/mmtp_tile.v
    read_verilog $handoff/mmtp/mmtp.v
    link_design mmtp
    read_sdc $handoff/mmtp/mmtp_${mode}_$corner.sdc

    # The timer passes no clock edge through a clock gate whose test enable
    # is held at 1, so with scan_en set the chain registers behind the gates
    # are not timed. scan_en is left free instead, which gives the scan paths
    # the same clocks and delays.
    if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }
    read_spef $::env(FLAT_SPEF)
    write_lines [concat [port_slacks $mode] [tile_slacks $mode]]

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
    read_sdc $handoff/mmtp/mmtp_${mode}_$corner.sdc
    read_spef $handoff/mmtp/mmtp.spef
    write_lines [tile_slacks $mode]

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
    set pessimistic {}
    set missing {}
    set instance_lines {}
    foreach corner {SS FF} {
        set values {}
        set groups {}
        foreach {source file_name} [list flat flat_func_$corner flat flat_shift_$corner \
                                         model tiles_func_$corner model tiles_shift_$corner \
                                         model model_func_$corner model model_shift_$corner] {
            set path $results/$file_name.txt
            if {![file exists $path]} {
                lappend missing $path
                continue
            }
            set handle [open $path]
            foreach line [split [string trim [read $handle]] \n] {
                if {[llength [split $line \t]] != 4} { error "unparsed line of $path: $line" }
                lassign [split $line \t] kind key check slack
                dict set values $kind $key $check $source $slack
                if {$kind eq "port" && $key ni $groups} { lappend groups $key }
            }
            close $handle
        }

        lappend lines "Top ports at $corner (worst slack in ps)" ""
        lappend lines [format "%-24s %-6s %9s %9s %13s" group check model flat "model - flat"]
        foreach group $groups {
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
                } elseif {$flat eq "none"} {
                    set difference "no path"
                } else {
                    set difference [to_ps [expr {$model - $flat}]]
                    if {$difference > $optimism_limit} { lappend optimistic "$group $check at $corner: $difference ps" }
                    if {$difference < -$pessimism_limit} { lappend pessimistic "$group $check at $corner: $difference ps" }
                }
                lappend lines [format "%-24s %-6s %9s %9s %13s" $group $check $model $flat $difference]
            }
        }

        # Worst over the 16 instances, and the instance whose view errs most
        # to the optimistic side
        lappend lines "" "Tile boundaries at $corner (worst slack in ps over all instances)" ""
        lappend lines [format "%-6s %-7s %-6s %9s %9s %13s  %s" mode side check model flat "model - flat" "most optimistic instance"]
        foreach mode {func shift} {
            foreach side {input output} {
                foreach check {setup hold} {
                    set model {}
                    set flat {}
                    set largest {}
                    foreach key [lsort -dictionary [dict keys [dict get $values tile]]] {
                        lassign $key instance key_mode key_side
                        if {$key_mode ne $mode || $key_side ne $side} continue
                        set pair [dict get $values tile $key $check]
                        if {![dict exists $pair model] || ![dict exists $pair flat]
                            || "none" in [list [dict get $pair model] [dict get $pair flat]]} {
                            lappend missing "$instance $mode $side $check at $corner"
                            continue
                        }
                        lappend model [dict get $pair model]
                        lappend flat [dict get $pair flat]
                        set difference [expr {[dict get $pair model] - [dict get $pair flat]}]
                        if {$largest eq "" || $difference > [lindex $largest 0]} { set largest [list $difference $instance] }
                        lappend instance_lines [format "%-6s %-10s %-6s %-7s %-6s %9s %9s %13s" $corner $instance $mode \
                                                    $side $check [dict get $pair model] [dict get $pair flat] [to_ps $difference]]
                        if {$difference > $optimism_limit} {
                            lappend optimistic "tile $mode $side $check at $corner: $instance [to_ps $difference] ps"
                        }
                    }
                    if {![llength $model]} continue
                    set worst_model [tcl::mathfunc::min {*}$model]
                    set worst_flat [tcl::mathfunc::min {*}$flat]
                    set difference [to_ps [expr {$worst_model - $worst_flat}]]
                    if {$difference < -$pessimism_limit} { lappend pessimistic "tile $mode $side $check at $corner: $difference ps" }
                    lassign $largest instance_difference instance
                    lappend lines [format "%-6s %-7s %-6s %9s %9s %13s  %s %s ps" $mode $side $check [to_ps $worst_model] \
                                       [to_ps $worst_flat] $difference $instance [to_ps $instance_difference]]
                }
            }
        }
        lappend lines ""
    }

    lappend lines "Views more optimistic than $optimism_limit ps (model slack above flat slack)" ""
    if {[llength $optimistic]} {
        foreach item $optimistic { lappend lines "  $item" }
    } else {
        lappend lines "  none"
    }
    lappend lines "" "Views more pessimistic than $pessimism_limit ps" ""
    if {[llength $pessimistic]} {
        foreach item $pessimistic { lappend lines "  $item" }
    } else {
        lappend lines "  none"
    }
    lappend lines "" "Tile boundaries by instance (slack in ps)" ""
    lappend lines [format "%-6s %-10s %-6s %-7s %-6s %9s %9s %13s" corner instance mode side check model flat "model - flat"]
    lappend lines {*}$instance_lines
    lappend lines ""
    foreach item $missing { lappend lines "FAIL: no slack for $item" }
    foreach item $optimistic { lappend lines "FAIL: optimistic view, $item" }
    if {![llength $missing] && ![llength $optimistic]} {
        lappend lines "PASS: every group compared at SS and FF, none optimistic by more than $optimism_limit ps"
    }
    write_lines $lines
    puts [join $lines \n]
    exit [expr {[llength $missing] || [llength $optimistic] ? 1 : 0}]
} else {
    error "unknown part $part"
}
