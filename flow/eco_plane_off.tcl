# ============================================================================
# eco_plane_off.tcl : plane-off field added to the routed top
# ============================================================================
# Runs with BUILD_DIR at the ECO's folder. START_DB and START_SPEF name the
# routed top of release 1.1 and ECO_SYNTH the patched synthesis netlist.

source flow/common.tcl
source flow/clock_figures.tcl
source flow/${design}_settings.tcl

set prefix     eco_plane_off_
set lanes      8
set start_db   $::env(START_DB)
set start_spef $::env(START_SPEF)
set eco_synth  $::env(ECO_SYNTH)

read_timing_views $layout_corners
read_db $start_db
run_hook layout_setup
read_tree_constraints
read_parasitics $start_spef

set block [ord::get_db_block]
set db    [ord::get_db]
set touched {}
set added   {}

# ----------------------------------------------------------------------------
# Slack of the start
# ----------------------------------------------------------------------------
proc scene_slacks {} {
    set figures {}
    foreach {scene side} {SS max FF min shift_SS max shift_FF min} {
        if {$scene ni [lmap one [get_scenes] { get_name $one }]} continue
        dict set figures $scene [format "%.1f" [worst_slack -$side -scene $scene]]
    }
    return $figures
}

# Hold ends of a scene within a bound, as {pin slack}, from the timer's
# endpoint report
proc hold_ends {scene bound} {
    with_output_to_variable text {
        report_checks -path_delay min -scenes $scene -format end -slack_max $bound -group_path_count 100000 -endpoint_path_count 1
    }
    set ends {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+)} $line -> pin slack]} { dict set ends "$scene $pin" $slack }
    }
    return $ends
}

lift_scan_enable
set start_slacks [scene_slacks]
read_tree_constraints
set start_hold [dict merge [hold_ends FF [expr {$hold_margin + 20}]] [hold_ends shift_FF [expr {$hold_margin + 20}]]]
puts "start slacks: $start_slacks"

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return [$term getNet]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    error "net [$net getName] has no driving cell"
}

proc add_cell {master name} {
    global db block added
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "no master $master" }
    set inst [odb::dbInst_create $block $cell $name]
    lappend added $inst
    return $inst
}

# Nets take the name of their driver with a suffix, because a netlist may
# not give a cell and a net one name.
proc add_net {name} {
    global block touched
    set net [odb::dbNet_create $block ${name}_net]
    lappend touched $net
    return $net
}

proc hook_up {inst pin net} {
    global touched
    set term [$inst findITerm $pin]
    if {[$term getNet] ne "NULL"} {
        lappend touched [$term getNet]
        $term disconnect
    }
    $term connect $net
    lappend touched $net
}

# The loads of a net, less some pins, move to another net.
proc move_loads {from to {keep {}}} {
    foreach term [$from getITerms] {
        if {[$term isOutputSignal]} continue
        if {[[$term getMTerm] getName] in $keep} continue
        hook_up [$term getInst] [[$term getMTerm] getName] $to
    }
}

# Registers whose outputs reach a net, through at most depth cells
proc register_cone {net depth} {
    global cone_memo
    set key "[$net getName]/$depth"
    if {[info exists cone_memo($key)]} { return $cone_memo($key) }
    set found {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend found [string map {\\ {}} [$inst getName]]
        } elseif {$depth > 0} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[register_cone [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    set cone_memo($key) [lsort -unique $found]
    return $cone_memo($key)
}

proc is_buffer {inst} { regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName] }
proc is_inverter {inst} { regexp {^(CK)?INV} [[$inst getMaster] getName] }

# Every copy of a register output through buffers and inverters, as
# {net inverted} pairs
proc buffered_copies {net inverted} {
    set copies [list [list $net $inverted]]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] || ![is_buffer [$term getInst]]} continue
        foreach output [[$term getInst] getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            lappend copies {*}[buffered_copies [$output getNet] [expr {$inverted ^ [is_inverter [$term getInst]]}]]
        }
    }
    return $copies
}

# The copy of a register output, of its own polarity or inverted, whose
# driver lies nearest a point. Only copies that a buffer or an inverter
# drives are taken, because a long new branch on the register's own output
# slows every path from it. Where there is none, a buffer or an inverter of
# the ECO's own is placed beside the register.
proc nearest_copy {reg pin near {want_inverted 0}} {
    global prefix tap_count
    set best {}
    foreach copy [lrange [buffered_copies [pin_net $reg $pin] 0] 1 end] {
        lassign $copy net inverted
        if {$inverted != $want_inverted} continue
        set gap [distance [location_of [[driver_of $net] getInst]] $near]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $net] }
    }
    if {$best ne ""} { return [lindex $best 1] }
    set tap [add_cell [expr {$want_inverted ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}] ${prefix}tap_$tap_count]
    place_near $tap [location_of $reg]
    hook_up $tap A [pin_net $reg $pin]
    set net [add_net ${prefix}tap_$tap_count]
    hook_up $tap Y $net
    incr tap_count
    return $net
}
set tap_count 0

proc location_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

# Register names from the patched synthesis netlist
proc synthesized_registers {pattern} {
    set file [open $::eco_synth]
    set text [read $file]
    close $file
    set names {}
    foreach {- name} [regexp -all -inline -line "^\\s*\\S+\\s+\\\\(${pattern}\\S*)\\s" $text] {
        lappend names [string map {\[ \\\[ \] \\\]} $name]
    }
    return [lsort -dictionary $names]
}

set field_names [synthesized_registers {u_control\.u_regs\.plane_off_q\[\d\]}]
set relay_names [synthesized_registers {u_plane_off_relay\.out_value\[\d\]}]
if {[llength $field_names] != $lanes || [llength $relay_names] != $lanes} {
    error "expected $lanes field and $lanes relay registers in $eco_synth, found $field_names $relay_names"
}

# ----------------------------------------------------------------------------
# Existing signals
# ----------------------------------------------------------------------------
# The threshold registers' input cell is a hold mux with the set term, and
# the field takes its write enable and its reset from it. The THRESH read
# select, inverted, comes from the thresholds' read terms.
set thr_low   [find_inst {u_control.u_regs.thr_h_q\[0\]$_SDFFE_PP1P_}]
set thr_input [[driver_of [pin_net $thr_low D]] getInst]
if {![string match AO221* [[$thr_input getMaster] getName]]} { error "threshold input cell is [[$thr_input getMaster] getName]" }
set write_on  [pin_net $thr_input B2]
set in_reset  [pin_net $thr_input C]
set reset_inverter [[driver_of $in_reset] getInst]
if {![is_inverter $reset_inverter]} { error "threshold reset term is not driven by an inverter" }
set running [pin_net $reset_inverter A]

set read_term {}
foreach term [[pin_net $thr_low QN] getITerms] {
    if {[string match OA332* [[[$term getInst] getMaster] getName]]} { set read_term [$term getInst] }
}
if {$read_term eq ""} { error "no OA332 read term on the threshold register" }
set thresh_select_n [pin_net $read_term B2]

# ----------------------------------------------------------------------------
# Fill-site placement
# ----------------------------------------------------------------------------
# A new cell takes sites that only fill occupies, nearest its target. The
# fill under its footprint is removed one instance at a time, and the sites
# that the removed fill leaves over are offered to the next new cell and
# filled again at the end with the ECO's prefix. No start cell moves.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed_fill 0

foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set row_of($y) [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
    set row_cells($y) {}
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set kind [expr {[string match FILLER_* [$inst getName]] ? "fill" : "cell"}]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        if {[info exists row_cells($y)]} { lappend row_cells($y) [list [$box xMin] [$box xMax] $kind $inst] }
    }
}
foreach y [array names row_cells] { set row_cells($y) [lsort -integer -index 0 $row_cells($y)] }
set row_ys [lsort -integer [array names row_of]]

# Stretches of a row covered by fill or freed sites alone
proc open_runs {y} {
    set runs {}
    set start -1
    set end -1
    foreach entry $::row_cells($y) {
        lassign $entry x0 x1 kind
        if {$kind eq "cell"} {
            if {$start >= 0} { lappend runs [list $start $end] }
            set start -1
        } elseif {$start >= 0 && $x0 == $end} {
            set end $x1
        } else {
            if {$start >= 0} { lappend runs [list $start $end] }
            set start $x0
            set end $x1
        }
    }
    if {$start >= 0} { lappend runs [list $start $end] }
    return $runs
}

proc place_near {inst target} {
    global row_ys row_of row_cells site_width row_height block removed_fill
    lassign $target tx ty
    set width [[$inst getMaster] getWidth]
    set best {}
    set nearest [lsort -integer -index 1 [lmap y $row_ys { list $y [expr {abs($y + $row_height / 2 - $ty)}] }]]
    foreach entry $nearest {
        lassign $entry y dy
        if {$best ne "" && $dy >= [lindex $best 0]} break
        lassign $row_of($y) row_x0 row_x1
        foreach run [open_runs $y] {
            lassign $run r0 r1
            if {$r1 - $r0 < $width} continue
            set x [expr {$tx - $width / 2}]
            set x [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
            set x [expr {max($r0, min($x, $r1 - $width))}]
            set cost [expr {$dy + abs($x + $width / 2 - $tx)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $y $x] }
        }
    }
    if {$best eq ""} { error "no free sites for [$inst getName]" }
    lassign $best - y x
    set x1 [expr {$x + $width}]

    # Fill under the footprint
    set kept {}
    foreach entry $row_cells($y) {
        lassign $entry e0 e1 kind fill
        if {$e1 <= $x || $e0 >= $x1} {
            lappend kept $entry
            continue
        }
        if {$kind eq "fill"} {
            odb::dbInst_destroy $fill
            incr removed_fill
        }
        if {$e0 < $x} { lappend kept [list $e0 $x free {}] }
        if {$e1 > $x1} { lappend kept [list $x1 $e1 free {}] }
    }
    lappend kept [list $x $x1 cell $inst]
    set row_cells($y) [lsort -integer -index 0 $kept]

    $inst setOrient [lindex $row_of($y) 2]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc microns {point} { lmap value $point { ord::microns_to_dbu $value } }

# ----------------------------------------------------------------------------
# Scan insertion
# ----------------------------------------------------------------------------
# A new register goes ahead of the nearest core-register flop of chains 48
# to 54 that is not a chain head, and takes over its scan input. Chains are
# traced from their scan inputs through the flops' scan pins and the
# buffers and inverters between them.
proc chain_flops {first last} {
    set flops {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} continue
        if {$chain < $first || $chain > $last} continue
        set net [$port getNet]
        set head 1
        while {1} {
            set next [scan_successor $net]
            if {$next eq ""} break
            dict set flops [$next getName] [list $next $chain $head]
            set head 0
            set net [pin_net $next QN]
        }
    }
    return $flops
}

# The flop whose scan input a net reaches, directly or through the
# buffers and inverters of the chain
proc scan_successor {net} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "SI"} { return [$term getInst] }
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal] || ![is_buffer $inst]} continue
        set found [scan_successor [pin_net $inst Y]]
        if {$found ne ""} { return $found }
    }
    return ""
}

set chain_flops [dict filter [chain_flops 48 54] script {name entry} { expr {![lindex $entry 2]} }]
puts "core chain flops: [dict size $chain_flops]"

proc stitch_ahead {inst} {
    global chain_flops
    set here [location_of $inst]
    set best {}
    dict for {name entry} $chain_flops {
        set flop [lindex $entry 0]
        set gap [distance $here [location_of $flop]]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $flop $name] }
    }
    lassign $best - next name
    hook_up $inst SI [pin_net $next SI]
    hook_up $inst SE [pin_net $next SE]
    hook_up $next SI [pin_net $inst QN]
    dict set chain_flops [$inst getName] [list $inst [lindex [dict get $chain_flops $name] 1] 0]
    return [lindex [dict get $chain_flops $name] 1]
}

# ----------------------------------------------------------------------------
# Field registers
# ----------------------------------------------------------------------------
# Each bit holds with the thresholds' enable and clears with their reset:
# D = (~we | wdata) & (we | q) & ~reset, one OA221 a bit. The enable reaches
# the eight cells through a buffer and an inverter of their own, to keep the
# thresholds' enable net at its load, and the write data is taken from the
# copy nearest the registers.
set field_site [location_of $thr_low]
set field_regs {}
set field_q {}
for {set bit 0} {$bit < $lanes} {incr bit} {
    set reg [add_cell SDFHx1_ASAP7_75t_R [lindex $field_names $bit]]
    place_near $reg $field_site
    lappend field_regs $reg
    set qn [add_net ${prefix}field_qn_$bit]
    hook_up $reg QN $qn

    set inverter [add_cell INVx2_ASAP7_75t_R ${prefix}field_q_$bit]
    place_near $inverter [location_of $reg]
    hook_up $inverter A $qn
    set q [add_net ${prefix}field_q_$bit]
    hook_up $inverter Y $q
    lappend field_q $q
}

set enable [add_cell BUFx4f_ASAP7_75t_SL ${prefix}field_write]
place_near $enable $field_site
hook_up $enable A $write_on
set field_write [add_net ${prefix}field_write]
hook_up $enable Y $field_write

set enable_n [add_cell INVx3_ASAP7_75t_SL ${prefix}field_hold]
place_near $enable_n $field_site
hook_up $enable_n A $write_on
set field_hold [add_net ${prefix}field_hold]
hook_up $enable_n Y $field_hold

for {set bit 0} {$bit < $lanes} {incr bit} {
    set reg [lindex $field_regs $bit]
    set data_bit [expr {8 + $bit}]
    set data_reg [find_inst "u_control.u_axi.wdata_q\\\[$data_bit\\\]\$_DFFE_PP_"]
    set next_state [add_cell OA221x2_ASAP7_75t_SL ${prefix}field_next_$bit]
    place_near $next_state [location_of $reg]
    hook_up $next_state A1 $field_hold
    hook_up $next_state A2 [nearest_copy $data_reg QN [location_of $reg] 1]
    hook_up $next_state B1 $field_write
    hook_up $next_state B2 [lindex $field_q $bit]
    hook_up $next_state C $running
    set d [add_net ${prefix}field_d_$bit]
    hook_up $next_state Y $d
    hook_up $reg D $d
}

# ----------------------------------------------------------------------------
# Read data
# ----------------------------------------------------------------------------
# Synthesis spreads the register read data of a bit over the read mux, some
# bits only inverted, so the field is read at the read data register
# itself. That register loads the core's read data when a read is answered
# with neither reset asserted, and the field bit is joined to its input for
# such a load of THRESH: D = D | (load & field), one AO21 a bit, where load
# is ~(~req | ~ack | ~core_up | ~ctrl_up | write | ~select). The AO21 is a
# fast one, because it lengthens every read path of its bit, and those from
# the core reset had 11 ps left behind a plain one at sign-off.
set read_low [find_inst {u_control.u_axi.rdata_q\[8\]$_SDFFE_PP0P_}]
set read_site [location_of $read_low]
set idle_terms {}
foreach name {u_control.u_axi.req_q$_SDFF_PP0_ u_control.u_bus.ack_q$_SDFFE_PP0P_
              u_core_reset_port.stage_n$_DFF_P_ u_ctrl_reset_port.stage_n$_DFF_P_} {
    lappend idle_terms [nearest_copy [find_inst $name] QN $read_site]
}
lappend idle_terms [nearest_copy [find_inst {u_control.u_axi.write_q$_DFFE_PP_}] QN $read_site 1]

set answer [add_cell OR5x1_ASAP7_75t_R ${prefix}read_answer]
place_near $answer $read_site
foreach pin {A B C D E} net $idle_terms { hook_up $answer $pin $net }
set unanswered [add_net ${prefix}read_answer]
hook_up $answer Y $unanswered

set load [add_cell NOR2x2_ASAP7_75t_R ${prefix}read_load]
place_near $load $read_site
hook_up $load A $unanswered
hook_up $load B $thresh_select_n
set thresh_load [add_net ${prefix}read_load]
hook_up $load Y $thresh_load

for {set bit 0} {$bit < $lanes} {incr bit} {
    set data_bit [expr {8 + $bit}]
    set read_reg [find_inst "u_control.u_axi.rdata_q\\\[$data_bit\\\]\$_SDFFE_PP0P_"]
    set term_cell [add_cell AO21x2_ASAP7_75t_SL ${prefix}read_$bit]
    place_near $term_cell [location_of $read_reg]
    hook_up $term_cell A1 $thresh_load
    hook_up $term_cell A2 [lindex $field_q $bit]
    hook_up $term_cell B [pin_net $read_reg D]
    set d [add_net ${prefix}read_$bit]
    hook_up $term_cell Y $d
    hook_up $read_reg D $d
}

# ----------------------------------------------------------------------------
# Relay registers and valid gates
# ----------------------------------------------------------------------------
# The relay stands beside its lane's port register. The gate passes the
# port register's inverted output or the plane-off bit to the loads that the
# port register fed, and leaves the scan chain on the register itself.
set relay_regs {}
set lane_repeaters {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set port_reg [find_inst "u_ingest.port_valid\\\[$lane\\\]\$_DFF_P_"]
    set relay [add_cell SDFHx1_ASAP7_75t_R [lindex $relay_names $lane]]
    place_near $relay [location_of $port_reg]
    lappend relay_regs $relay
    set relay_qn [add_net ${prefix}relay_qn_$lane]
    hook_up $relay QN $relay_qn

    set inverter [add_cell INVx1_ASAP7_75t_R ${prefix}off_$lane]
    place_near $inverter [location_of $relay]
    hook_up $inverter A $relay_qn
    set off [add_net ${prefix}off_$lane]
    hook_up $inverter Y $off

    set valid_n [pin_net $port_reg QN]
    set gate [add_cell OR2x2_ASAP7_75t_R ${prefix}valid_$lane]
    place_near $gate [location_of $port_reg]
    set gated [add_net ${prefix}valid_n_$lane]
    move_loads $valid_n $gated SI
    hook_up $gate A $valid_n
    hook_up $gate B $off
    hook_up $gate Y $gated
}

# ----------------------------------------------------------------------------
# Repeaters across the die
# ----------------------------------------------------------------------------
# The eight field bits run from the west strip through the channel between
# the first two tile rows to the hub beside the notch, and then along the
# hub to their relays. A repeater stands every repeater_pitch microns of
# that path, never over a tile, because each takes free sites in the rows.
set repeater_pitch 110.0
set lower_channel  61.0
set hub_column     289.0

proc path_points {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    list [list $x0 $y0] [list $x0 $::lower_channel] [list $::hub_column $::lower_channel] \
        [list $::hub_column $y1] [list $x1 $y1]
}

proc points_along {points pitch} {
    set length 0.0
    set legs {}
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set leg [distance $a $b]
        lappend legs [list $a $b $length $leg]
        set length [expr {$length + $leg}]
    }
    set count [expr {int(ceil($length / $pitch)) - 1}]
    set found {}
    for {set index 1} {$index <= $count} {incr index} {
        set at [expr {$length * $index / ($count + 1)}]
        foreach leg $legs {
            lassign $leg a b start leg_length
            if {$at > $start + $leg_length || $leg_length == 0} continue
            set share [expr {($at - $start) / $leg_length}]
            lappend found [list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
                                [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]]
            break
        }
    }
    return $found
}

set repeater_count 0
for {set lane 0} {$lane < $lanes} {incr lane} {
    set relay [lindex $relay_regs $lane]
    set from [lmap value [location_of [lindex $field_regs $lane]] { ord::dbu_to_microns $value }]
    set to   [lmap value [location_of $relay] { ord::dbu_to_microns $value }]
    set net [lindex $field_q $lane]
    set stage 0
    foreach point [points_along [path_points $from $to] $repeater_pitch] {
        set repeater [add_cell BUFx4f_ASAP7_75t_R ${prefix}repeater_${lane}_$stage]
        place_near $repeater [microns $point]
        hook_up $repeater A $net
        set net [add_net ${prefix}repeater_${lane}_$stage]
        hook_up $repeater Y $net
        incr stage
        incr repeater_count
    }
    hook_up $relay D $net
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# Each register group gets a leaf buffer of its own, of the same cell and on
# the same branch as the leaf of its neighbours, so that no leaf of the
# start gains a load.
proc add_leaf {name sinks neighbour {master ""}} {
    set leaf [[driver_of [pin_net $neighbour CLK]] getInst]
    set branch [pin_net $leaf A]
    if {$master eq ""} { set master [[$leaf getMaster] getName] }
    set buffer [add_cell $master $name]
    set xs [lmap sink $sinks { lindex [location_of $sink] 0 }]
    set ys [lmap sink $sinks { lindex [location_of $sink] 1 }]
    place_near $buffer [list [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
    hook_up $buffer A $branch
    set clock [add_net $name]
    $clock setSigType CLOCK
    hook_up $buffer Y $clock
    foreach sink $sinks { hook_up $sink CLK $clock }
    return $buffer
}

add_leaf ${prefix}clock_field $field_regs $thr_low

# The relays spread over 100 um along the notch, and one leaf for all eight
# gave 60.5 ps of clock slew at TT at the farthest, over sign-off's 60 ps.
# The four western and the four eastern relays get a small leaf each, on
# the branches of the port registers at the two ends, because two large
# leaves on one branch delayed its other leaves and cost the mapper 14 ps.
set relays_by_x [lsort -integer -index 1 [lmap relay $relay_regs { list $relay [lindex [location_of $relay] 0] }]]
add_leaf ${prefix}clock_relay_0 [lmap entry [lrange $relays_by_x 0 3] { lindex $entry 0 }] \
    [find_inst {u_ingest.port_valid\[0\]$_DFF_P_}] BUFx4f_ASAP7_75t_R
add_leaf ${prefix}clock_relay_1 [lmap entry [lrange $relays_by_x 4 7] { lindex $entry 0 }] \
    [find_inst {u_ingest.port_valid\[7\]$_DFF_P_}] BUFx4f_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set stitched {}
foreach reg [concat $field_regs $relay_regs] {
    dict incr stitched [stitch_ahead $reg]
}
puts "new flops by chain: $stitched"

# The chains are traced again and each must hold its start length and the
# flops stitched into it.
set traced {}
dict for {name entry} [chain_flops 48 55] { dict incr traced [lindex $entry 1] }
set start_chains [open $::env(START_CHAINS)]
set chains_report [open $report_dir/scan_chains.txt w]
foreach line [split [read $start_chains] \n] {
    if {![regexp {^chain (\d+)\s+(\S+)\s+(\d+) flops} $line -> chain clock count]} continue
    set expected [expr {$count + ([dict exists $stitched $chain] ? [dict get $stitched $chain] : 0)}]
    set found [expr {[dict exists $traced $chain] ? [dict get $traced $chain] : 0}]
    if {$found != $expected} { error "chain $chain traces $found flops, expected $expected" }
    puts $chains_report [format "chain %-3d %-9s %5d flops" $chain $clock $found]
}
close $start_chains
close $chains_report

global_connect
puts "cells added: [llength $added] (repeaters $repeater_count), fill removed: $removed_fill"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The wires of every net whose pins changed are removed, and those nets are
# routed again on the start's routing.
proc reroute {nets report} {
    global_route -start_incremental
    set names {}
    foreach net $nets {
        if {[$net getName] in $names} continue
        lappend names [$net getName]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -droute_end_iter 64
    return [llength $names]
}

set rerouted [reroute $touched $report_dir/eco_violations.rpt]
check_placement
save_stage eco

# ----------------------------------------------------------------------------
# Extraction and hold repair
# ----------------------------------------------------------------------------
# Every hold end of either mode at FF that is new or lost slack, and now
# lies under the flow's hold margin, gets buffers ahead of its pin, about
# 10 ps each. The touched nets are routed again, and the layout saved and
# extracted again, for at most three rounds.
proc extract_eco {} {
    global platform_dir build_dir design
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $build_dir/eco/$design.spef
    file mkdir [file dirname $spef]
    write_spef $spef
    read_parasitics $spef
}

proc delay_ahead {pin_name count} {
    global prefix hold_count
    set inst [find_inst [string map {[ \\[ ] \\]} [file dirname $pin_name]]]
    set pin [file tail $pin_name]
    set net [pin_net $inst $pin]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [add_cell BUFx2_ASAP7_75t_R ${prefix}hold_$hold_count]
        place_near $buffer [location_of $inst]
        hook_up $buffer A $net
        set net [add_net ${prefix}hold_$hold_count]
        hook_up $buffer Y $net
        incr hold_count
    }
    hook_up $inst $pin $net
}

set hold_count 0
set hold_rounds {}
extract_eco
for {set round 1} {$round <= 3} {incr round} {
    set ends [dict merge [hold_ends FF $hold_margin] [hold_ends shift_FF $hold_margin]]
    set repairs {}
    dict for {key slack} $ends {
        if {[dict exists $start_hold $key] && $slack >= [dict get $start_hold $key] - 0.5} continue
        set pin [lindex $key 1]
        set count [expr {max(1, int(ceil(($hold_margin - $slack) / 10.0)))}]
        if {![dict exists $repairs $pin] || [dict get $repairs $pin] < $count} { dict set repairs $pin $count }
    }
    lappend hold_rounds [dict size $repairs]
    if {![dict size $repairs]} break
    set touched {}
    dict for {pin count} $repairs { delay_ahead $pin $count }
    global_connect
    incr rerouted [reroute $touched $report_dir/eco_violations.rpt]
    check_placement
    save_stage eco
    extract_eco
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# The layout was saved after its last route, ahead of extraction.
lift_scan_enable
set eco_slacks [scene_slacks]
read_tree_constraints

set out [open $report_dir/eco_plane_off.txt w]
puts $out [format "%-24s %d" "cells added" [llength $added]]
puts $out [format "%-24s %d" "repeaters" $repeater_count]
puts $out [format "%-24s %d" "fill removed" $removed_fill]
puts $out [format "%-24s %d" "nets rerouted" $rerouted]
puts $out [format "%-24s %s" "new flops by chain" $stitched]
puts $out [format "%-24s %d (ends a round: %s)" "hold buffers" $hold_count $hold_rounds]
foreach scene [dict keys $start_slacks] {
    puts $out [format "%-24s %8s ps  %8s ps" "worst slack $scene" [dict get $start_slacks $scene] [dict get $eco_slacks $scene]]
}
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $out [format "%-44s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $out

set new_nets [get_nets ${prefix}*]
report_checks -path_delay max -scenes SS -through $new_nets -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $report_dir/eco_plane_off_paths.rpt
report_checks -path_delay min -scenes FF -through $new_nets -group_path_count 5 -format full_clock_expanded -digits 1 \
    >> $report_dir/eco_plane_off_paths.rpt
report_checks -path_delay min -scenes shift_FF -through $new_nets -group_path_count 5 -format full_clock_expanded -digits 1 \
    >> $report_dir/eco_plane_off_paths.rpt
