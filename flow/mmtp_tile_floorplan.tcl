# ============================================================================
# mmtp_tile_floorplan.tcl : tile outline, scan swap, taps, grid and pins
# ============================================================================

source flow/common.tcl
source flow/scan.tcl
source flow/mmtp_tile_settings.tcl

read_physical_views
read_timing_views SS
read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $sdc_func
set_wire_values
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set scan_area   [scan_netlist_area]
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
if {$scan_area / ($core_width * $core_height) > $target_utilization + 0.01} {
    error [format "scan netlist of %.1f um2 does not fit the frozen core at %.0f%%" $scan_area [expr {100 * $target_utilization}]]
}

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_scan_flops scan_en

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer $strap_layer -width $strap_width -spacing $strap_space \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $strap_layer]
pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin keeps the position and shape that release 1.2 gave it, so that
# the top's wiring and the chip's tile views stay as they are. The table is
# the one that the LEF check compares against.
set block [ord::get_db_block]
set placed {}
set table [open $pin_table_file]
foreach line [split [read $table] \n] {
    if {![regexp {^PIN (\S+) \S+ SIGNAL (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x1 y1 x2 y2]} continue
    if {[$block findBTerm $name] eq "NULL"} { error "pin $name of the release 1.2 table is not a port of the tile" }
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    lappend placed $name
}
close $table

set signal_ports [lmap port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    $port getName
}]
set unplaced [lmap name $signal_ports { expr {$name in $placed ? [continue] : $name} }]
if {[llength $unplaced]} { error "ports missing from the release 1.2 pin table: $unplaced" }

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
save_stage floorplan

set summary [open $report_dir/floorplan.txt w]
puts $summary [format "scan netlist area  %10.1f um2" $scan_area]
puts $summary [format "core               %10.3f x %.3f um" $core_width $core_height]
puts $summary [format "die                %10.3f x %.3f um" $die_width $die_height]
puts $summary [format "utilization        %10.1f %%" [expr {100 * $scan_area / ($core_width * $core_height)}]]
puts $summary [format "pins               %10d, from release 1.2" [llength $placed]]
close $summary
report_design_area

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
source flow/gates.tcl
check_gates floorplan
