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

# Supply straps hide the cells, so they are left out of the picture. The
# documents take a smaller copy, named by PICTURE_OUT.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]
set out   [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "$build_dir/$stage/$design.png"}]
save_image -width $width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file normalize $out]
