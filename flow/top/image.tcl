# ============================================================================
# image.tcl
# Picture of a placed or routed top
# ============================================================================

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The display controls work only in the GUI, which cannot save offscreen, so
# the supply wires are dropped from this session to let the cells show.
set block [ord::get_db_block]
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        odb::dbSWire_destroy $wire
    }
}

# Microns per pixel: fine for the reports, coarse for the records.
set resolution 0.25
if {[info exists ::env(IMAGE_RESOLUTION)]} {
    set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE_PNG)
