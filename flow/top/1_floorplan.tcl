# ============================================================================
# 1_floorplan.tcl
# Outline, tiles, staging macros, taps, pins and grid
# ============================================================================

source flow/common/open_stage.tcl
source flow/common/report_stage.tcl

set platform $::env(PLATFORM_DIR)
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Four tiles and three channels of 221 sites (11.934 um) make a row. The
# macro placer puts a tile on the 36 nm grid of its pins, which moves it by
# up to 18 nm, so a channel of 222 sites came out 12.006 um wide. The spine
# is the cluster's 316 rows, 85.32 um, which the upright 84 um A macros fill;
# no tile pin lies in front of a macro. The logic that serves the two east
# tile columns sits east of the cluster, so the wires across it fit the M6
# tracks over the macros without strips of free rows. The die is 2:1, the
# west edge stays at 5 um beside the link, and the extra width goes to the
# east edge.
set tile_master  [[ord::get_db] findMaster mxu_tile]
set tile_width   [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height  [ord::dbu_to_microns [$tile_master getHeight]]
set channel      [expr {221 * $site_width}]
set edge_x       [expr {round(5.0 / $site_width) * $site_width}]
set edge_y       [expr {8 * $row_height}]
set macro_rows   316
set spine        [expr {$macro_rows * $row_height}]
set tile_row     [expr {4 * $tile_width + 3 * $channel}]
set die_height   [expr {ceil((2 * $tile_height + $spine + 2 * $edge_y) / $row_height) * $row_height}]
set die_width    [expr {round(2 * $die_height / $site_width) * $site_width}]
set spine_bottom [expr {$edge_y + $tile_height}]
set spine_top    [expr {$spine_bottom + $spine}]

# The core stands 1.08 um inside the die so that the outer rails stay in it.
set core_x [expr {20 * $site_width}]
set core_y [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
source $platform/openRoad/make_tracks.tcl
puts [format "Outline %.3f x %.3f um, spine %.3f to %.3f um, east edge %.3f um" $die_width $die_height \
    $spine_bottom $spine_top [expr {$die_width - $edge_x - $tile_row}]]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Upper tiles are mirrored about the x axis so that their pins face the spine.
# A tile's pins take the west part of its edge. The tiles of the two east
# columns are turned about the y axis as well (R180 above, MY below), so that
# the pin-free end of every tile beside the macro cluster faces the cluster.
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$edge_x + $column * ($tile_width + $channel)}]
    set turned [expr {$column >= 2}]
    place_macro -macro_name u_tile_$column -location [list $x $spine_top] \
        -orientation [expr {$turned ? "R180" : "MX"}]
    place_macro -macro_name u_tile_[expr {$column + 4}] -location [list $x $edge_y] \
        -orientation [expr {$turned ? "MY" : "R0"}]
}

# ----------------------------------------------------------------------------
# Staging macros
# ----------------------------------------------------------------------------

# Every pin of a macro lies on its west edge, so MY turns the pins east.
# A0 and A1 face each other across the A channel at the middle of the spine,
# and B0 stacked on B1 faces the B channel east of them.
proc staging_macro {master bank} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master
            && [regexp "g_bank\\W*${bank}\\W" [$inst getName]]} {
            return [$inst getName]
        }
    }
    error "no $master in bank $bank"
}

set a_master   [[ord::get_db] findMaster fakeram_256x128]
set b_master   [[ord::get_db] findMaster fakeram_256x64]
set a_width    [ord::dbu_to_microns [$a_master getWidth]]
set a_height   [ord::dbu_to_microns [$a_master getHeight]]
set b_width    [ord::dbu_to_microns [$b_master getWidth]]
set b_height   [ord::dbu_to_microns [$b_master getHeight]]
set a_channel  [expr {round(20.0 / $site_width) * $site_width}]
set macro_gap  [expr {round(4.0 / $site_width) * $site_width}]

# The cluster is centred on the tile row, not on the die, so that the two
# tiles beside it lose the same length of their edges to it and the load
# paths from the link keep their lengths.
set cluster    [expr {2 * $a_width + $a_channel + $macro_gap + $b_width}]
set middle_x   [expr {round(($edge_x + $tile_row / 2) / $site_width) * $site_width}]
set a0_x       [expr {round(($middle_x - $cluster / 2) / $site_width) * $site_width}]
set a1_x       [expr {$a0_x + $a_width + $a_channel}]
set macro_y    [expr {round(($spine_bottom + ($spine - $a_height) / 2) / $row_height) * $row_height}]
set b_x        [expr {$a1_x + $a_width + $macro_gap}]

# B0 stands two rows above B1. Abutted, B0's lowest read data pin lay 60 nm
# above B1's blockage, closer than the M4 spacing rule lets a wire pass.
set b_gap      [expr {2 * $row_height}]

place_macro -macro_name [staging_macro fakeram_256x128 0] -location [list $a0_x $macro_y] -orientation MY
place_macro -macro_name [staging_macro fakeram_256x128 1] -location [list $a1_x $macro_y] -orientation R0
set b_y        [expr {round(($spine_bottom + ($spine - 2 * $b_height - $b_gap) / 2) / $row_height) * $row_height}]
place_macro -macro_name [staging_macro fakeram_256x64 1]  -location [list $b_x $b_y] -orientation MY
place_macro -macro_name [staging_macro fakeram_256x64 0]  -location [list $b_x [expr {$b_y + $b_height + $b_gap}]] -orientation MY
puts [format "Macro cluster %.3f to %.3f um, A macros at y %.3f um, B stack at y %.3f um" \
    $a0_x [expr {$b_x + $b_width}] $macro_y $b_y]

# Between a macro's top or bottom edge and the tile beside it lie less than
# three rows, in which M2 and M4 offer a few horizontal tracks beside the M6
# over the macro. Global routing crowded the wires that cross the cluster
# into them and overflowed there, so they are blocked on M2 and M4 and the
# crossing stays on M6.
set tech [ord::get_db_tech]
set columns [dict create]
foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set key [list [$box xMin] [$box xMax]]
    if {[dict exists $columns $key]} {
        lassign [dict get $columns $key] bottom top
        dict set columns $key [list [expr {min($bottom, [$box yMin])}] [expr {max($top, [$box yMax])}]]
    } else {
        dict set columns $key [list [$box yMin] [$box yMax]]
    }
}
dict for {span extent} $columns {
    lassign $span west east
    lassign $extent bottom top
    foreach layer {M2 M4} {
        set routing_layer [$tech findLayer $layer]
        odb::dbObstruction_create $block $routing_layer $west [ord::microns_to_dbu $spine_bottom] $east $bottom
        odb::dbObstruction_create $block $routing_layer $west $top $east [ord::microns_to_dbu $spine_top]
    }
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# The channels between the tiles carry the ring and scan wires up from the
# south edge, so the placer keeps logic out of them where it can.
for {set column 0} {$column < 3} {incr column} {
    foreach row {0 4} {
        set west [[$block findInst u_tile_[expr {$row + $column}]] getBBox]
        set east [[$block findInst u_tile_[expr {$row + $column + 1}]] getBBox]
        set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
        $blockage setSoft
    }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows stop 2 um short of every tile and macro, which is the cells' halo.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 \
    -halo_width_y 2

# ----------------------------------------------------------------------------
# Pins and grid
# ----------------------------------------------------------------------------

source flow/top/pins.tcl
source flow/top/pdn.tcl

write_db $layout_dir/$stage.odb
report_stage $layout_dir $stage 0
