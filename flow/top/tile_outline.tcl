# ============================================================================
# tile_outline.tcl
# Planned tile outline, pins and timing view
# ============================================================================

# The top is planned against this abstract and view until the tile's own
# layout exists. The outline is the planned 100 x 67 um on the site grid.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
link_design mxu_tile

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set width  [expr {1852 * 0.054}]
set height [expr {248 * 0.270}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $width $height] \
    -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pins on the north edge
# ----------------------------------------------------------------------------

set_io_pin_constraint -region top:* -pin_names [get_ports *]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

# ----------------------------------------------------------------------------
# Supply straps with M6 pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach name {VDD VSS} type {POWER GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
}

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name tile -pins {M6}
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The tile routes on M1 to M6, so the lower layers are blocked over the whole
# outline even though this stand-in has no cells on them.
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 \
        [[$block getDieArea] xMax] [[$block getDieArea] yMax]
}
write_abstract_lef -bloat_occupied_layers $::env(TILE_LEF)

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The synthesized netlist has no wires yet, so this view is optimistic. Only
# the clock and the mode are given, as for the placed tile's view.
create_clock -name clk -period 941 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
write_timing_model -library_name mxu_tile_ss -cell_name mxu_tile $::env(TILE_LIB)
