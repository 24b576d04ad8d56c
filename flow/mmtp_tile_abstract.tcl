# ============================================================================
# mmtp_tile_abstract.tcl : tile LEF abstract and one timing view
# ============================================================================
# Each corner runs in a session of its own, because with several corners
# loaded every view would get the slow clock-to-output.

source flow/common.tcl
source flow/mmtp_tile_settings.tcl

set view $::env(VIEW)

set view_dir $build_dir/views
file mkdir $view_dir

if {$view eq "lef"} {
    read_db $build_dir/final/$design.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
} else {
    # The model would count the clock port's driving cell into every arc,
    # so the view is written without port drivers.
    open_stage final $view
    set port_drivers 0
    set clock_tree_built 1
    read_sdc $sdc_func

    # One view serves both modes, so scan_en stays free and the scan ports
    # keep their arcs. The top's constraints set both again.
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -from [get_ports scan_in*]
    unset_path_exceptions -to [get_ports scan_out*]

    set_wire_values
    read_spef $build_dir/final/$design.spef
    write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
}
