# ============================================================================
# picture.tcl : layout picture of a stage DEF
# ============================================================================
# Runs in openroad, which needs QT_QPA_PLATFORM=offscreen without a display.

source flow/platform.tcl

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set stage     $::env(STAGE)
set tile_dir  [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : "build/mmtp_tile"}]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {$design eq "mmtp"} {
    read_lef $sram_lef
    read_lef $tile_dir/views/mmtp_tile.lef
}
read_def $build_dir/$stage/$design.def

# Supply straps hide the cells, so they are left out of the picture.
save_image -width 2000 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file normalize $build_dir/$stage/$design.png]
