# ============================================================================
# extract.tcl : parasitics of a routed DEF
# ============================================================================

source flow/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {$::env(DESIGN) eq "mmtp"} {
    read_lef $sram_lef
    read_lef $::env(TILE_DIR)/views/mmtp_tile.lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF leaves the cut layers without resistance. They take the
# platform's via values, which are given in kilohms.
set rc [open $rc_script]
foreach line [split [read $rc] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
