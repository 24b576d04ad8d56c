# ============================================================================
# mmtp_abstract.tcl : hand-off views of a routed level
# ============================================================================

source flow/common.tcl
source flow/${design}_settings.tcl

set view     $::env(VIEW)
set view_dir $::env(VIEW_DIR)
set spef     $build_dir/final/$design.spef
file mkdir $view_dir

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
if {$view eq "lef"} {
    read_db $build_dir/final/$design.odb
    set lef $view_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # The abstract blocks each layer over the die's bounding box, which at
    # the top would also cover the notch that holds the chip's link
    # receivers. Such a rectangle is replaced by the die's outline.
    set polygon [[[ord::get_db_block] getDieAreaPolygon] getPoints]
    if {[llength [lsort -unique $polygon]] > 4} {
        set outline {}
        foreach point $polygon {
            lassign $point x y
            lappend outline [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
        }
        set die [[ord::get_db_block] getDieArea]
        set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]

        set handle [open $lef]
        set lines [split [read $handle] \n]
        close $handle
        set blocked 0
        set section ""
        set rewritten {}
        foreach line $lines {
            regexp {^\s*(OBS|PIN)\M} $line -> section
            if {$section eq "OBS" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
                set matches [lmap coordinate [list $x1 $y1 $x2 $y2] edge $box { expr {abs($coordinate - $edge) < 1e-6} }]
                if {$matches eq {1 1 1 1}} {
                    set line "     POLYGON $outline ;"
                    incr blocked
                }
            }
            lappend rewritten $line
        }
        if {!$blocked} { error "no obstruction over the whole die in $lef" }
        set handle [open $lef w]
        puts -nonewline $handle [join $rewritten \n]
        close $handle
    }

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
} elseif {$view eq "netlist"} {
    open_stage final $setup_corner
    write_verilog -include_pwr_gnd $view_dir/${design}_physical.v
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $view_dir/$design.v

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# The model would count the clock port's driving cell into every arc, so
# set_driving_cell does nothing while the SDC is read.
} elseif {$view in {SS TT FF}} {
    open_stage final $view
    set clock_tree_built 1
    rename set_driving_cell kept_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $sdc_func
    rename set_driving_cell {}
    rename kept_set_driving_cell set_driving_cell

    # One view serves both modes, so scan_en stays free and the scan ports
    # keep their arcs. The chip's constraints set both again.
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -from [get_ports scan_in*]
    unset_path_exceptions -to [get_ports scan_out*]
    set_wire_values
    read_spef $spef
    write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
} elseif {$view eq "sdc"} {
    set mode   $::env(MODE)
    set corner $::env(CORNER)
    open_stage final $corner
    set_wire_values
    read_spef $spef
    set clock_tree_built 1
    read_sdc [set sdc_$mode]

    set written $view_dir/${design}_${mode}_$corner.sdc
    write_sdc -digits 4 $written.raw
    set handle [open $written.raw]
    set text [read $handle]
    close $handle
    file delete $written.raw

    # A port delay with a reference pin counts from that pin's clock
    # arrival, which the timer takes late for -max and early for -min, on
    # inputs and outputs alike, with no reconvergence credit. The arrival is
    # folded into the delay the same way, so the file needs neither the pin
    # nor the helper that chose it and gives the port slacks of sign-off.
    set arrivals {}
    set lines [list "# $design, $mode mode at $corner, with the clock arrival at each reference pin folded into the port delays"]
    foreach line [split [string trimright $text \n] \n] {
        set pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
        if {![regexp $pattern $line -> command direction delay head pin tail]} {
            lappend lines $line
            continue
        }
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $head -> clock]} { error "no clock in: $line" }
        if {[regexp -- {-clock_fall} $line]} { error "falling reference edge in: $line" }
        if {[regexp -- {-max} $line] == [regexp -- {-min} $line]} { error "neither -min nor -max alone in: $line" }

        if {![dict exists $arrivals $pin $clock]} {
            with_output_to_variable report [list report_arrival -digits 6 $pin]
            set found [regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]
            if {!$found || ![string is double -strict $early] || ![string is double -strict $late]} {
                error "no rising $clock arrival at $pin"
            }
            dict set arrivals $pin $clock [list $early $late]
        }
        lassign [dict get $arrivals $pin $clock] early late
        set is_max [regexp -- {-max} $line]
        if {$direction eq "input"} {
            set delay [expr {$delay + ($is_max ? $late : $early)}]
        } else {
            set delay [expr {$delay - ($is_max ? $late : $early)}]
        }
        lappend lines [format "%s %.4f %s%s" $command $delay $head $tail]
    }

    set handle [open $written w]
    puts $handle [join $lines \n]
    close $handle
} else {
    error "unknown view $view"
}
