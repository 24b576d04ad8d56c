# ============================================================================
# equiv.tcl : eqcheck of a layout netlist against the RTL
# ============================================================================
# Runs in tclsh from the repository root:
#   tclsh tools/equiv.tcl DESIGN NETLIST WORK_DIR
# with EQUIV_RTL, EQUIV_CLOCKS, EQUIV_BLACKBOX, EQUIV_BUDGET, EQUIV_THREADS,
# EQUIV_SUMMARY, GATESYN and EQCHECK in the environment. The netlist is the
# layout's without its scan outputs. Only eqcheck's exit 0 passes.

source flow/platform.tcl

lassign $argv design netlist work
set rtl      [lmap file $::env(EQUIV_RTL) { file normalize $file }]
set clocks   $::env(EQUIV_CLOCKS)
set boxes    $::env(EQUIV_BLACKBOX)
set summary  [file normalize $::env(EQUIV_SUMMARY)]
set netlist  [file normalize $netlist]

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs one level down.
set work [file normalize $work]
file mkdir $work
cd $work
file delete -force in job.yaml ref.log run.log eqcheck.log report.json
file mkdir in
file copy $netlist in/net.v

proc quoted {items} { join [lmap item $items { format '%s' $item }] ", " }

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# The cell libraries give the clock gate that the RTL instantiates, and the
# SRAM's library leaves the memories as cells compared at their pins.
set libs [liberty_files SS]
if {$design eq "mmtp"} { lappend libs $sram_liberty }

set ref_command [list $::env(GATESYN) ref --top $design --remove-port scan_out \
    --findings in/ref.findings -o in/ref.v]
foreach lib $libs { lappend ref_command --lib $lib }
foreach box $boxes { lappend ref_command --blackbox $box }
if {[catch {exec {*}$ref_command {*}$rtl > ref.log 2>@1} message]} {
    set result "reference not written: $message"
    set code 4
    set seconds 0.0
} else {
    set handle [open in/ref.findings]
    set findings [split [read $handle] \n]
    close $handle
    set notes [lsearch -all -inline -regexp $findings {^(x|z|undriven|latch|stop|full_case|parallel_case) }]

    # ------------------------------------------------------------------------
    # Job
    # ------------------------------------------------------------------------
    # With two clocks the control rule is off, so glitches and crossings are
    # left to timing and to the sign-off's own checks.
    set job [open job.yaml w]
    puts $job "input_paths:"
    puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
    puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
    puts $job "verilog_design1_top: '$design'"
    puts $job "verilog_design2_top: '$design'"
    puts $job "liberty_files: \[[quoted $libs]\]"
    puts $job "mode: replace"
    puts $job "golden_x: free"
    puts $job "coarse_cells: true"
    puts $job "clock: \[[quoted $clocks]\]"
    if {[llength $clocks] > 1} { puts $job "control_rule: off" }
    puts $job "constants: {scan_en: 0}"
    puts $job "threads: $::env(EQUIV_THREADS)"
    puts $job "budget_wall_s: $::env(EQUIV_BUDGET)"
    puts $job "report_json: 'report.json'"
    puts $job "log_file: 'eqcheck.log'"
    close $job

    # ------------------------------------------------------------------------
    # Proof
    # ------------------------------------------------------------------------
    set start [clock milliseconds]
    set code 0
    if {[catch {exec $::env(EQCHECK) --config job.yaml > run.log 2>@1} message options]} {
        set status [dict get $options -errorcode]
        set code [expr {[lindex $status 0] eq "CHILDSTATUS" ? [lindex $status 2] : 5}]
    }
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

    set handle [open run.log]
    set verdicts [lsearch -all -inline [split [read $handle] \n] {*Verdict:*}]
    close $handle
    set result [expr {[llength $verdicts] ? [regsub {^.*Verdict: } [lindex $verdicts end] ""] : "no verdict in run.log"}]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set lines [list \
    [format "%-10s %s" design $design] \
    [format "%-10s %s" netlist $netlist] \
    [format "%-10s %s" clocks [join $clocks {, }]] \
    [format "%-10s %s s" budget $::env(EQUIV_BUDGET)] \
    [format "%-10s %.1f s" time $seconds] \
    [format "%-10s %d" exit $code] \
    [format "%-10s %s" verdict $result]]
if {[info exists notes]} {
    foreach note $notes { lappend lines [format "%-10s %s" finding $note] }
}
lappend lines [expr {$code == 0 ? "PASS" : "FAIL"}]
set handle [open $summary w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit [expr {$code == 0 ? 0 : 1}]
