# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc scan_twin {master} {
    global scan_twins
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base flavour]} { return "" }
    if {![dict exists $scan_twins $base]} { return "" }
    return [[ord::get_db] findMaster [dict get $scan_twins $base]_$flavour]
}

proc is_scan_flop {master} {
    global scan_twins
    set twins [dict values $scan_twins]
    regexp {^([A-Za-z0-9]+)_ASAP7} [$master getName] -> base
    expr {[info exists base] && $base in $twins}
}

# ----------------------------------------------------------------------------
# Area after the swap
# ----------------------------------------------------------------------------
proc scan_netlist_area {} {
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_physical_only $master]} continue
        set twin [scan_twin $master]
        set total [expr {$total + [master_area [expr {$twin eq "" ? $master : $twin}]]}]
    }
    return $total
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Each plain flop is rebuilt as its twin under the same name, nets and region
# group, with SE on the scan enable. SI stays open until the chains are
# stitched.
proc swap_scan_flops {enable_port} {
    global scan_pins
    set block [ord::get_db_block]
    set enable_net [port_net $enable_port]
    set swapped 0
    set refused {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set twin [scan_twin $master]
        if {$twin eq ""} {
            if {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
                lappend refused "[$inst getName] ([$master getName])"
            }
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set new [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections { [$new findITerm $pin] connect $net }
        if {$group ne "NULL"} { $group addInst $new }
        [$new findITerm [dict get $scan_pins scan_enable]] connect $enable_net
        incr swapped
    }
    if {[llength $refused]} {
        error "flops without a scan twin: [join [lrange $refused 0 9] {, }]"
    }
    puts "scan swap: $swapped flops"
    return $swapped
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Order the flops of one clock along a serpentine of horizontal bands from the
# north edge down, then cut the order into consecutive chains of equal length.
proc serpentine {insts band_height} {
    set band_dbu [ord::microns_to_dbu $band_height]
    set top [[[ord::get_db_block] getDieArea] yMax]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {($top - $y) / $band_dbu}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc detach_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dangling $old
    }
    return $bterm
}

# A port that the RTL tied off or fed through leaves a driver with no load.
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs { remove_dangling $input }
}

# Chains over the length limit are stitched all the same and left for the
# floorplan check to refuse, so that the layout can still be judged.
proc stitch_scan_chains {chains band_height} {
    global scan_pins
    set block [ord::get_db_block]
    set lengths {}
    dict for {clock indices} $chains {
        set flops {}
        foreach cell [all_registers -clock $clock -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst ne "NULL" && [is_scan_flop [$inst getMaster]]} { lappend flops $inst }
        }
        set order [serpentine $flops $band_height]
        set count [llength $indices]
        set total [llength $order]
        for {set chain 0} {$chain < $count} {incr chain} {
            set index [lindex $indices $chain]
            set first [expr {$chain * $total / $count}]
            set last  [expr {($chain + 1) * $total / $count - 1}]
            set net [port_net "scan_in\[$index\]"]
            foreach inst [lrange $order $first $last] {
                [$inst findITerm [dict get $scan_pins scan_in]] connect $net
                set output [$inst findITerm [dict get $scan_pins output]]
                set net [$output getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$inst getName]_scan"]
                    $output connect $net
                }
            }
            [detach_port "scan_out\[$index\]"] connect $net
            dict set lengths $index [list $clock [expr {$last - $first + 1}]]
        }
    }
    return $lengths
}
