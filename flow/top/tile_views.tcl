# ============================================================================
# tile_views.tcl
# Abstract and one corner's timing view of the placed tile
# ============================================================================

foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# Only the clock and the mode are given. The tile's own constraints would put
# their driving cells into every arc, and the top's derates and uncertainty
# apply to the view where it is used.
create_clock -name clk -period 941 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
write_timing_model -library_name mxu_tile_$::env(TILE_CORNER) -cell_name mxu_tile $::env(TILE_LIB)

# The abstract comes with the slow view. The tile routes on M1 to M6, so each
# of them is blocked over the whole outline, wires or not.
if {$::env(TILE_CORNER) eq "ss"} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    foreach layer {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 \
            [[$block getDieArea] xMax] [[$block getDieArea] yMax]
    }
    write_abstract_lef -bloat_occupied_layers $::env(TILE_LEF)
}
