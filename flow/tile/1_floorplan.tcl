# ============================================================================
# 1_floorplan.tcl
# Tile outline, rows, taps, power grid and pins
# ============================================================================

source flow/tile/settings.tcl
source flow/common/open_stage.tcl
source flow/common/report_stage.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $tile(site)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height  [expr {double([$site getHeight]) / $units}]
set site_width  [expr {double([$site getWidth]) / $units}]

set core_area   [expr {$cell_area / $tile(utilization)}]
set rows        [expr {round(sqrt($core_area / $tile(aspect)) / $row_height)}]
set height      [expr {$rows * $row_height}]
set sites       [expr {round($tile(aspect) * $height / $site_width)}]
set width       [expr {$sites * $site_width}]

puts [format "Tile outline: %.3f x %.3f um, %d rows of %d sites, from %.1f um2 of cells" \
    $width $height $rows $sites $cell_area]

# The synthesized area stays in the database for the floorplan check.
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

initialize_floorplan -site $tile(site) \
    -die_area  [list 0 0 $width $height] \
    -core_area [list 0 0 $width $height]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $tile(signal_layers)

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tile(tap_distance) \
    -tapcell_master $tile(tap_cell) \
    -endcap_master $tile(tap_cell)

# ----------------------------------------------------------------------------
# Power grid and pins
# ----------------------------------------------------------------------------

source flow/tile/pdn.tcl
source flow/tile/pins.tcl

report_stage $layout_dir $stage 0
write_db $layout_dir/$stage.odb
