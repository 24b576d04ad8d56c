# ============================================================================
# layout_netlist.tcl : netlist and estimated parasitics of a layout
# ============================================================================
# Runs in openroad from the repository root. DESIGN, LAYOUT_DEF and
# NETLIST_OUT name the level and the files, TILE_VIEWS the tile's views at
# the top. SPEF_OUT asks for parasitics estimated from the placement, and
# FUNCTIONAL_OUT for a second netlist without the scan outputs.

source flow/platform.tcl

set design  $::env(DESIGN)
set netlist $::env(NETLIST_OUT)
file mkdir [file dirname $netlist]

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [liberty_files SS] { read_liberty $lib }
if {$design eq "mmtp"} {
    read_lef $sram_lef
    read_lef $::env(TILE_VIEWS)/mmtp_tile.lef
    read_liberty $sram_liberty
    read_liberty $::env(TILE_VIEWS)/mmtp_tile_SS.lib
}
read_def $::env(LAYOUT_DEF)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps, fillers and decaps have no function and no timing view.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist

# ----------------------------------------------------------------------------
# Estimated parasitics
# ----------------------------------------------------------------------------
if {[info exists ::env(SPEF_OUT)] && $::env(SPEF_OUT) ne ""} {
    source $rc_script
    estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
}

# ----------------------------------------------------------------------------
# Netlist without scan outputs
# ----------------------------------------------------------------------------
# The RTL ties the scan outputs low, so the equivalence check compares a
# copy in which the chains end on internal nets.
if {[info exists ::env(FUNCTIONAL_OUT)] && $::env(FUNCTIONAL_OUT) ne ""} {
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    set listed   [regsub {\n\s*scan_out,} $text "" text]
    incr listed  [regsub {,\n\s*scan_out\);} $text ");" text]
    set declared [regsub {\n\s*output (\[\d+:\d+\] )?scan_out;} $text "\n wire \\1scan_out;" text]
    if {$listed != 1 || $declared != 1} { error "scan_out not found once in the port list and declarations" }
    set handle [open $::env(FUNCTIONAL_OUT) w]
    puts -nonewline $handle $text
    close $handle
}
