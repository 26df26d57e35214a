# ============================================================================
# views.tcl
# Abstract and timing view of the tile at one corner
# ============================================================================

source flow/tile/settings.tcl

# One corner per session: with several loaded, every view would take the
# slow corner's clock-to-output.
set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEW_DIR)
file mkdir $views_dir

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_INPUT)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

write_timing_model -library_name mxu_tile_$corner $views_dir/mxu_tile_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The abstract is written once, in the slow session. It keeps every shape
# within a micron of the edges exactly as laid out, so that the top's router
# can reach each pin on the north edge between the tile's own wires, and
# closes the interior. The supply straps' via stacks on the north and south
# edge rails reach up to 23 nm past the outline; they stay in the abstract,
# since the top must keep its wires clear of them. The M6 straps are the
# supply pins, which the top's M7 straps cross.
if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $::env(VIEW_LEF)
}
