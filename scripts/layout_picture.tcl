# ============================================================================
# layout_picture.tcl
# Picture of a tile layout from its DEF
# ============================================================================

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 1600 $::env(PICTURE_PNG)
