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
# All pins sit on the edge that faces the bus channel, spread evenly along
# it, with the clock in the middle.
set die [[ord::get_db_block] getDieArea]
set edge_length [ord::dbu_to_microns [$die dx]]
set clock_x [expr {$edge_length / 2}]
place_pin -pin_name $clock_port -layer $pin_layer \
    -location [list $clock_x [ord::dbu_to_microns [$die yMax]]] -force_to_die_boundary

set signal_ports [lmap port [[ord::get_db_block] getBTerms] {
    if {[$port getName] eq $clock_port || [$port getSigType] in {POWER GROUND}} continue
    $port getName
}]
set track_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $pin_layer] getPitch]]
set pin_tracks  [expr {int(0.8 * $edge_length / $track_pitch / ([llength $signal_ports] + 1))}]
set pin_spacing [expr {$pin_tracks * $track_pitch}]
set_io_pin_constraint -pin_names $signal_ports -region $pin_edge:*
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_tracks -min_distance_in_tracks \
    -corner_avoidance 1.0

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
save_stage floorplan

set summary [open $report_dir/floorplan.txt w]
puts $summary [format "scan netlist area  %10.1f um2" $scan_area]
puts $summary [format "core               %10.3f x %.3f um" $core_width $core_height]
puts $summary [format "die                %10.3f x %.3f um" $die_width $die_height]
puts $summary [format "utilization        %10.1f %%" [expr {100 * $scan_area / ($core_width * $core_height)}]]
puts $summary [format "signal pins        %10d, %.3f um apart" [llength $signal_ports] $pin_spacing]
close $summary
report_design_area

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
source flow/gates.tcl
check_gates floorplan
