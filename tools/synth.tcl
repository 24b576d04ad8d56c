# ============================================================================
# synth.tcl : gatesyn synthesis of the tile and the top
# ============================================================================
# Run from the repository root. The Makefile passes the design through the
# environment: SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_NETLIST, SYNTH_REPORTS,
# and optionally SYNTH_BLACKBOX, SYNTH_MACRO_LIBS, SYNTH_KEEP and
# SYNTH_THREADS.

source flow/platform.tcl

set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)
file mkdir $reports [file dirname $netlist]

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first file sets the units (ps, fF), so macro views come last.
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
read_liberty [liberty_files SS]
foreach lib [env_list SYNTH_MACRO_LIBS] { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lefs
source $rc_script

set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# ----------------------------------------------------------------------------
# Register rules
# ----------------------------------------------------------------------------
# Registers that are constant or equal from reset stay, so that every RTL
# register has its flop for the register-level checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Kept modules give every gate of theirs a name with the module's path, which
# the layout's region fences select by. They are built in place, so that no
# gate serves two of them: a reset inverter shared by the control block and
# the ingest took the control's name, was fenced into the west strip, and
# sent the ingest's reset across the die and back (-69.7 ps at SS).
if {[llength [env_list SYNTH_KEEP]]} { set_keep_hierarchy -in_place {*}[env_list SYNTH_KEEP] }

set boxes {}
foreach module [env_list SYNTH_BLACKBOX] { lappend boxes -blackbox $module }
read_rtl -top $top {*}$boxes {*}[env_list SYNTH_RTL]
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis spends every picosecond it has left on area, so it is given a
# setup margin on top of the SDC to leave slack for placement and routing.
set margin [expr {[info exists ::env(SYNTH_MARGIN_PS)] ? $::env(SYNTH_MARGIN_PS) : 0}]
if {$margin > 0} {
    foreach clock [get_clocks *] {
        set_clock_uncertainty -setup [expr {22 + $margin}] $clock
    }
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize

write_netlist -flat -paths $netlist
report_results            > $reports/synth_results.txt
report_cell_usage -flat   > $reports/synth_cells.txt
report_checks -path_count 20 -group_path_count 5 > $reports/synth_timing.txt
report_estimate           > $reports/synth_estimate.txt
