# ============================================================================
# power_breakdown.tcl : timer facts behind the power breakdown
# ============================================================================

set started [clock seconds]

proc progress {text} {
    puts [format "power facts: %4d s  %s" [expr {[clock seconds] - $::started}] $text]
    flush stdout
}

proc plain {object} { string map {\\ {}} [get_full_name $object] }

# Density and duty as the workload's annotation gives them, because the pin
# property rounds the duty to three places.
proc annotated {pin} {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($key)]} { return $::so::activity($key) }
    lrange [get_property $pin activity] 0 1
}

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# A clock net traced back to its port, with the nearest clock gate on the
# way. Every cell that drives a net on the way is marked as a clock driver.
# A driver other than a buffer, an inverter or a clock gate ends the trace.
proc clock_source {net} {
    set name [get_full_name $net]
    if {[info exists ::clock_cache($name)]} { return $::clock_cache($name) }
    set result {- -}
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $ports] == 1 && [llength $drivers] == 0} {
        set result [list [get_full_name $ports] -]
    } elseif {[llength $drivers] == 1 && [llength $ports] == 0} {
        set driver [get_cells -of_objects $drivers]
        set driver_name [plain $driver]
        dict set ::clock_driver $driver_name 1
        switch [dict get $::function $driver_name] {
            buffer - inverter {
                set result [clock_source [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]]
            }
            clock_gate {
                set clock_input [get_pins -of_objects $driver -filter "is_clock"]
                set result [list [lindex [clock_source [get_nets -of_objects $clock_input]] 0] $driver_name]
            }
        }
    }
    set ::clock_cache($name) $result
    return $result
}

if {[catch {

set signoff $::env(SIGNOFF_DIR)
set facts   $::env(FACTS)
file mkdir [file dirname $facts]

# ----------------------------------------------------------------------------
# Sign-off's power session
# ----------------------------------------------------------------------------
# The Liberty list comes from sign-off's own power script, because its macro
# views have their clocked arcs made combinational and live in that folder.
if {![regexp {set ::so::libs (\[list [^\n]*\])} [read_file $signoff/power/power.tcl] -> libraries]} {
    error "$signoff/power/power.tcl names no Liberty files"
}
foreach library [lrange [string range $libraries 1 end-1] 1 end] { read_liberty $library }
read_db $signoff/layout/final.odb

set spef $signoff/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
namespace eval ::so {}
source $signoff/activity/activity.tcl
progress "layout, parasitics and activity read"

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set function {}
set types {}
foreach inst [$block getInsts] {
    dict set types [string map {\\ {}} [$inst getName]] [[$inst getMaster] getType]
}

set instances [sta::network_leaf_instances]
foreach inst $instances {
    set name [plain $inst]
    set cell [get_property $inst liberty_cell]
    if {[dict get $types $name] eq "BLOCK"} {
        dict set function $name macro
    } elseif {$cell eq "NULL" || $cell eq ""} {
        dict set function $name none
    } elseif {[string match ICG* [get_property $inst ref_name]]} {
        dict set function $name clock_gate
    } elseif {[get_property $cell is_buffer]} {
        dict set function $name buffer
    } elseif {[get_property $cell is_inverter]} {
        dict set function $name inverter
    } else {
        dict set function $name logic
    }
}
set registers [all_registers -cells]
foreach inst $registers { dict set function [plain $inst] register }
progress "[llength $instances] leaf instances, [llength $registers] registers"

# ----------------------------------------------------------------------------
# Register power with and without data activity
# ----------------------------------------------------------------------------
# Every pin of a register but its clock is held at zero toggles with its
# annotated duty, so what is left of the internal power is the clock pin's.
# A register's internal power depends on its own pins only, so one pass over
# all registers gives each register's share.
set scene [sta::cmd_scene]
set held {}
foreach inst $registers {
    set name [plain $inst]
    set full_internal($name) [lindex [sta::instance_power $inst $scene] 0]
    set density 0.0
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock]} {
            set clock_pin($name) $pin
            continue
        }
        set activity [annotated $pin]
        if {[get_property $pin direction] eq "output"} {
            set density [expr {max($density, [lindex $activity 0])}]
        }
        lappend held $pin [lindex $activity 1]
    }
    set output_density($name) $density
}
progress "register power with the workload's activity"

# Any activity query after a change propagates the whole design again, so
# every change is made before the next query.
foreach {pin duty} $held { sta::set_power_pin_activity $pin 0.0 $duty }
foreach inst $registers {
    set clock_internal([plain $inst]) [lindex [sta::instance_power $inst $scene] 0]
}
progress "register power with the data held"

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# The clock nets are those behind the clock pins of registers, clock gates and
# macros. The mode's SDC is read only now, and only for the clocks' periods,
# because the timer runs a defined clock at the SDC's rate in place of the
# workload's annotation, and would carry it through the macros' power views.
set clock_driver {}
set clock_pins 0
foreach inst $instances {
    foreach pin [get_pins -quiet -of_objects $inst -filter "is_clock && direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set source([get_full_name $pin]) [clock_source $net]
        incr clock_pins
    }
}
progress "$clock_pins clock pins behind [dict size $clock_driver] clock net drivers"

source $signoff/power/mode.sdc
foreach clock [all_clocks] {
    foreach port [$clock sources] {
        set clock_of([get_full_name $port]) [list [get_full_name $clock] [get_property $clock period]]
    }
}

# ----------------------------------------------------------------------------
# Facts table
# ----------------------------------------------------------------------------
set out [open $facts w]
puts $out [join {instance cell type function clock_driver clock period_ns gate
    session_internal_w clock_pin_internal_w output_density enable_density enable_duty} \t]
foreach inst $instances {
    set name [plain $inst]
    set row [list $name [get_property $inst ref_name] [dict get $types $name] [dict get $function $name] \
        [dict exists $clock_driver $name]]
    set register_fields {- - - - - -}
    set gate_fields {- -}
    if {[dict get $function $name] eq "register" && [info exists clock_pin($name)]} {
        lassign {- - -} root gate clock_name period
        if {[info exists source([get_full_name $clock_pin($name)])]} {
            lassign $source([get_full_name $clock_pin($name)]) root gate
        }
        if {[info exists clock_of($root)]} { lassign $clock_of($root) clock_name period }
        set register_fields [list $clock_name $period $gate \
            $full_internal($name) $clock_internal($name) $output_density($name)]
    } elseif {[dict get $function $name] eq "clock_gate"} {
        set enable [get_pins -of_objects $inst -filter "lib_pin_name == ENA"]
        set gate_fields [annotated $enable]
    }
    puts $out [join [concat $row $register_fields $gate_fields] \t]
}
close $out

# Layout instances that the timer does not see as leaf instances
set missing 0
foreach name [dict keys $types] {
    if {![dict exists $function $name]} {
        puts "layout instance without a timer instance: $name"
        incr missing
    }
}
if {$missing} { error "$missing layout instances are not leaf instances of the timer" }
progress "facts written to $facts"

} message]} {
    puts "Error: $message"
    exit 1
}
