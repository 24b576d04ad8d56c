# ============================================================================
# mmtp_floorplan.tcl : L outline, tiles, SRAMs, regions, taps, grid, pins
# ============================================================================

source flow/common.tcl
source flow/scan.tcl
source flow/mmtp_settings.tcl

read_physical_views
read_timing_views SS
read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $sdc_func
set_wire_values
set_dont_use $dont_use_cells

set block [ord::get_db_block]

proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc floor_to {value step} { expr {floor($value / $step + 1e-9) * $step} }

# Least common multiple of two lengths, on the database grid
proc common_step {a b} {
    set a [ord::microns_to_dbu $a]
    set b [ord::microns_to_dbu $b]
    set product [expr {$a * $b}]
    while {$b} { lassign [list $b [expr {$a % $b}]] a b }
    ord::dbu_to_microns [expr {$product / $a}]
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
set tile_master [[ord::get_db] findMaster mmtp_tile]
set sram_master_db [[ord::get_db] findMaster $sram_master]
set tile_width  [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set sram_width  [ord::dbu_to_microns [$sram_master_db getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master_db getHeight]]

set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { incr sram_count }
}
set cell_area  [scan_netlist_area]
set sram_area  [expr {$sram_count * $sram_width * $sram_height}]
set needed     [expr {($cell_area + $sram_area) / $target_utilization}]

set low_tiles  [tcl::mathfunc::max [llength [lindex $tile_rows 0 1]] [llength [lindex $tile_rows 1 1]]]
set high_tiles [tcl::mathfunc::max [llength [lindex $tile_rows 2 1]] [llength [lindex $tile_rows 3 1]]]

# The outline follows from the frozen region widths, the tile rows and the
# notch shares. A netlist that needs more than one point over the target
# utilization in the regions stops the floorplan, since the outline may not
# grow.
set strip     $strip_width
set arm_west  $hub_arm_west
set arm_north $hub_arm_north
set die_width [expr {max(($strip + $arm_west + $low_tiles * $tile_width + ($low_tiles + 1) * $tile_gap)
                         / (1 - $notch_width_share),
                         $strip + $high_tiles * ($tile_width + $tile_gap) + $edge_margin)}]
set die_height [expr {max(($edge_margin + 2 * $tile_height + $channel_width - $arm_north) / $notch_height_share,
                          ($arm_north + $tile_gap + 2 * $tile_height + $channel_width + $edge_margin)
                          / (1 - $notch_height_share))}]
set die_width    [snap $die_width 0.54]
set die_height   [snap $die_height 0.54]
set notch_width  [floor_to [expr {$notch_width_share * $die_width}] 0.54]
set notch_height [floor_to [expr {$notch_height_share * $die_height}] 0.54]
set region_area  [expr {$strip * $die_height + $arm_west * ($notch_height + $arm_north) + $arm_north * $notch_width}]
if {($cell_area + $sram_area) / $region_area > $target_utilization + 0.01} {
    error [format "the scan netlist and SRAMs need %.1f um2, over %.0f%% of the frozen regions' %.1f um2" \
        [expr {$cell_area + $sram_area}] [expr {100 * ($target_utilization + 0.01)}] $region_area]
}
set inner_x   [expr {$die_width - $notch_width}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# L-shaped die, notch at the south-east corner
set die_polygon [list 0 0 $inner_x 0 $inner_x $notch_height $die_width $notch_height \
                     $die_width $die_height 0 $die_height]
set m $core_margin
set core_polygon [list $m $m [expr {$inner_x - $m}] $m [expr {$inner_x - $m}] [expr {$notch_height + $m}] \
                      [expr {$die_width - $m}] [expr {$notch_height + $m}] \
                      [expr {$die_width - $m}] [expr {$die_height - $m}] $m [expr {$die_height - $m}]]
initialize_floorplan -site $site_name -die_area $die_polygon -core_area $core_polygon
source $tracks_script

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_scan_flops scan_en

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The tile's pins sit on its own M5 tracks, so each tile starts on a site
# that is also an M5 track of the top, or the router finds no way in.
proc layer_pitch {name} { ord::dbu_to_microns [[[ord::get_db_tech] findLayer $name] getPitch] }
set tile_step [common_step $site_width [layer_pitch $vertical_pin_layer]]

set row_y [list $edge_margin [expr {$edge_margin + $tile_height + $channel_width}]]
set upper_y [expr {$notch_height + $arm_north + $tile_gap}]
lappend row_y $upper_y [expr {$upper_y + $tile_height + $channel_width}]

foreach row $tile_rows y $row_y {
    lassign $row orientation tiles
    set x [snap [expr {$strip + $tile_gap}] $tile_step]
    foreach tile $tiles {
        set name [format $tile_name_format $tile]
        place_macro -macro_name $name -location [list $x [snap $y $row_height]] -orientation $orientation -exact
        [$block findInst $name] setPlacementStatus FIRM
        set x [snap [expr {$x + $tile_width + $tile_gap}] $tile_step]
    }
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
set srams [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    $inst getName
}]]
# The SRAM pins lie on M4 tracks of the macro, so each SRAM starts on a row
# that is also an M4 track of the top.
set sram_step [common_step $row_height [layer_pitch $horizontal_pin_layer]]
set y $edge_margin
foreach name $srams {
    place_macro -macro_name $name -location [list [floor_to $sram_edge_gap $site_width] [floor_to $y $sram_step]] \
        -orientation $sram_orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    set y [expr {$y + $sram_height + $sram_spacing}]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The hub is the band along the notch's inner edges and the west strip runs
# the full height. Both regions define the utilization, and only the cells
# that the fence patterns name are held inside them.
proc make_region {name boxes patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    if {![llength $patterns]} return
    set group [odb::dbGroup_create $region $name]
    set members 0
    set area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                set area [expr {$area + [master_area [$inst getMaster]]}]
                break
            }
        }
    }
    dict set ::fence_report $name [list $members $area]
}

set fence_report {}
set hub_boxes [list \
    [list [expr {$inner_x - $arm_west}] 0 $inner_x [expr {$notch_height + $arm_north}]] \
    [list $inner_x $notch_height $die_width [expr {$notch_height + $arm_north}]]]
set strip_boxes [list [list 0 0 $strip $die_height]]
make_region hub $hub_boxes [dict get $region_fences hub]
make_region west_strip $strip_boxes [dict get $region_fences west_strip]

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------
# Rows stop a halo short of every macro, which keeps cells and rails off the
# tile pins and the SRAM pins.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid layers} {
    foreach layer $layers {
        lassign [dict get $::grid_straps $layer] width spacing pitch offset
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
}

proc connect_layers {grid lower upper} {
    if {[dict exists $::grid_cut_pitch $lower $upper]} {
        add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch [dict get $::grid_cut_pitch $lower $upper]
    } else {
        add_pdn_connect -grid $grid -layers [list $lower $upper]
    }
}

# The channels between tile columns are a few um wide, and the M5 straps at
# their fixed pitch fall near one edge in some of them. Run E5's top failed
# sign-off's drop (2.2% on VSS, 2.04% on VDD) at the east end of a row in
# the channel at x = 287 to 293 um, whose straps stood at its west edge
# only, while its row ends by the tiles drew the broadcast's repeaters.
# Each channel gets one more pair of M5 straps, midway between two pairs of
# the pitch and nearest the channel's middle.
proc tile_channels {} {
    set edges {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::trunk_tile_master} continue
        set box [$inst getBBox]
        dict lappend edges [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set channels {}
    dict for {y spans} $edges {
        set spans [lsort -integer -index 0 $spans]
        foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
            set channel [list [lindex $left 1] [lindex $right 0]]
            if {$channel ni $channels} { lappend channels $channel }
        }
    }
    return $channels
}

proc add_channel_straps {grid layer} {
    lassign [dict get $::grid_straps $layer] width spacing pitch offset
    set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
    foreach channel [tile_channels] {
        lassign [lmap edge $channel { ord::dbu_to_microns $edge }] left right
        set middle [expr {($left + $right) / 2.0}]
        # Left edge of the pair midway between pattern pairs nearest the middle
        set pair_width [expr {2 * $width + $spacing}]
        set k [expr {round(($middle - $pair_width / 2 - $core_x - $offset - $pitch / 2) / $pitch)}]
        set start [expr {$offset + $pitch / 2 + $k * $pitch}]
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch \
            -offset $start -number_of_straps 1
        puts [format "channel %.2f to %.2f um: %s pair at %.3f um" $left $right $layer [expr {$core_x + $start}]]
    }
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core {M5 M6 M7 M8 M9}
add_channel_straps core M5
connect_layers core M1 M2
connect_layers core M2 M5
connect_layers core M5 M6
connect_layers core M6 M7
connect_layers core M7 M8
connect_layers core M8 M9

# Tiles bring their own grid with supply pins on M5.
define_pdn_grid -name tiles -macro -cells mmtp_tile -voltage_domains CORE -halo $grid_halo
connect_layers tiles M5 M6

# The SRAM supply pins lie on M4, so M5 straps cross each SRAM to reach them.
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE -halo $grid_halo
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
connect_layers srams M4 M5
connect_layers srams M5 M6

pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each pin sits on a routing track, with its shape just inside the edge.
proc track_position {layer value} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set lines [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set first [lindex $lines 0]
    set step [expr {[lindex $lines 1] - $first}]
    set dbu [ord::microns_to_dbu $value]
    ord::dbu_to_microns [expr {$first + round(double($dbu - $first) / $step) * $step}]
}

proc place_edge_pin {name layer edge along} {
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set length 0.096
    set inset [expr {$length / 2}]
    set along [track_position $layer $along]
    switch $edge {
        west        { set location [list $inset $along]; set size [list $length $width] }
        north       { set location [list $along [expr {$::die_height - $inset}]]; set size [list $width $length] }
        notch_west  { set location [list [expr {$::inner_x - $inset}] $along]; set size [list $length $width] }
        notch_north { set location [list $along [expr {$::notch_height + $inset}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

# Spread a group of pins evenly over a stretch of one edge.
proc spread_pins {names layer edge from to} {
    set step [expr {($to - $from) / max(1, [llength $names])}]
    set index 0
    foreach name $names {
        place_edge_pin $name $layer $edge [expr {$from + ($index + 0.5) * $step}]
        incr index
    }
}

proc port_names {pattern} {
    lsort -dictionary [lmap port [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$port getName]]} continue
        $port getName
    }]
}

# Hit lanes 0 to 3 on the notch's west edge, lanes 4 to 7 and the crossing
# strobe and number on its north edge, the core clock and reset at the corner.
set lanes_west {}
set lanes_north {}
for {set lane 0} {$lane < 8} {incr lane} {
    set names [list "hit_valid\[$lane\]"]
    for {set bit 0} {$bit < 13} {incr bit} { lappend names "hit_strip\[[expr {13 * $lane + $bit}]\]" }
    if {$lane < 4} { lappend lanes_west {*}$names } else { lappend lanes_north {*}$names }
}
lappend lanes_north hit_bc_strobe {*}[port_names hit_bc_id*]

set corner_gap 4.0
spread_pins $lanes_west $horizontal_pin_layer notch_west $edge_margin [expr {$notch_height - $corner_gap}]
spread_pins $lanes_north $vertical_pin_layer notch_north [expr {$inner_x + $corner_gap}] [expr {$die_width - $edge_margin}]
place_edge_pin core_clk $horizontal_pin_layer notch_west [expr {$notch_height - $corner_gap / 2}]
place_edge_pin core_rst_n $vertical_pin_layer notch_north [expr {$inner_x + $corner_gap / 2}]

# Notch obstruction on the pin layers
# The floorplan blocks the notch on every layer, and the router reads each
# hit pin that abuts it as a short and an end-of-line fault. The blockage
# counts as wide metal, which needs 72 nm of spacing on M4 and M5, so on the
# two pin layers it gets a pocket in front of each pin, two track pitches
# deep and 72 nm wider than the pin on each side. Elsewhere it still starts
# at the notch's edge, which keeps every other wire clear of the edge. A
# pocket is narrower than a wire with its spacing on both sides, so nothing
# but the pin's own metal fits in it.
proc open_notch_pockets {layer_name edge} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set depth [expr {2 * [$layer getPitch]}]
    set clearance [ord::microns_to_dbu 0.072]
    set inner [ord::microns_to_dbu $::inner_x]
    set notch_top [ord::microns_to_dbu $::notch_height]

    set found {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box xMin] == $inner && [$box yMax] == $notch_top} { lappend found $obstruction }
    }
    if {[llength $found] != 1} { error "expected one notch obstruction on $layer_name, found [llength $found]" }
    set box [[lindex $found 0] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    odb::dbObstruction_destroy [lindex $found 0]

    # Pin spans along the edge, widened by the clearance
    set spans {}
    foreach port [$block getBTerms] {
        foreach pin [$port getBPins] {
            foreach shape [$pin getBoxes] {
                if {[$shape getTechLayer] ne $layer} continue
                if {$edge eq "notch_west" && [$shape xMax] == $inner} {
                    lappend spans [list [expr {[$shape yMin] - $clearance}] [expr {[$shape yMax] + $clearance}]]
                }
                if {$edge eq "notch_north" && [$shape yMin] == $notch_top} {
                    lappend spans [list [expr {[$shape xMin] - $clearance}] [expr {[$shape xMax] + $clearance}]]
                }
            }
        }
    }
    if {![llength $spans]} { error "no pin on $layer_name along the notch's $edge edge" }

    # The body behind the pockets, then the strip along the edge between them
    if {$edge eq "notch_west"} {
        odb::dbObstruction_create $block $layer [expr {$x1 + $depth}] $y1 $x2 $y2
        set from $y1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $from} { odb::dbObstruction_create $block $layer $x1 $from [expr {$x1 + $depth}] $low }
            set from [expr {max($from, $high)}]
        }
        if {$from < $y2} { odb::dbObstruction_create $block $layer $x1 $from [expr {$x1 + $depth}] $y2 }
    } else {
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 [expr {$y2 - $depth}]
        set from $x1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $from} { odb::dbObstruction_create $block $layer $from [expr {$y2 - $depth}] $low $y2 }
            set from [expr {max($from, $high)}]
        }
        if {$from < $x2} { odb::dbObstruction_create $block $layer $from [expr {$y2 - $depth}] $x2 $y2 }
    }
    return [llength $spans]
}
puts "notch pockets: [open_notch_pockets $horizontal_pin_layer notch_west] on $horizontal_pin_layer, \
[open_notch_pockets $vertical_pin_layer notch_north] on $vertical_pin_layer"

# Control port on the north edge above the strip's north end.
set axi [port_names s_axi_*]
set half [expr {[llength $axi] / 2}]
set north_pins [concat [lrange $axi 0 [expr {$half - 1}]] {ctrl_clk ctrl_rst_n} [lrange $axi $half end]]
spread_pins $north_pins $vertical_pin_layer north $edge_margin \
    [expr {$edge_margin + $north_pin_pitch * [llength $north_pins]}]

# Segment pins on the west edge, scan pins south of them.
set segment_pins [concat [port_names seg_valid] [port_names seg_word*]]
set scan_pins_west [concat scan_en [port_names scan_in*] [port_names scan_out*]]
set split [expr {$die_height / 2}]
spread_pins $segment_pins $horizontal_pin_layer west [expr {$split + $edge_margin}] [expr {$die_height - 2 * $edge_margin}]
spread_pins $scan_pins_west $horizontal_pin_layer west $edge_margin [expr {$split - $edge_margin}]

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
save_stage floorplan

set summary [open $report_dir/floorplan.txt w]
puts $summary [format "scan netlist area   %10.1f um2" $cell_area]
puts $summary [format "sram area           %10.1f um2 (%d)" $sram_area $sram_count]
puts $summary [format "region area needed  %10.1f um2" $needed]
puts $summary [format "region area         %10.1f um2" $region_area]
puts $summary [format "die                 %10.3f x %.3f um" $die_width $die_height]
puts $summary [format "notch               %10.3f x %.3f um" $notch_width $notch_height]
puts $summary [format "west strip          %10.3f um" $strip]
puts $summary [format "hub arms            %10.3f um west, %.3f um north" $arm_west $arm_north]
puts $summary [format "tile                %10.3f x %.3f um" $tile_width $tile_height]
puts $summary [format "utilization         %10.1f %%" [expr {100 * ($cell_area + $sram_area) / $region_area}]]
dict for {name entry} $fence_report {
    lassign $entry members area
    puts $summary [format "fence %-13s %10.1f um2 in %d cells" $name $area $members]
}
close $summary

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
source flow/gates.tcl
check_gates floorplan
