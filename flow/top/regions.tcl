# ============================================================================
# regions.tcl
# Placement regions of the spine, found from the placed tiles
# ============================================================================

# Registers are named by their module, and their logic follows them. The
# link's registers and queues stay within 40 um of the west edge, where their
# pins are. A region also keeps other cells out, so it stops 10 um short of
# the tiles, whose pin buffers need the rows along the spine's edges. The
# regions are made after the scan swap, which creates every flop anew.
set block  [ord::get_db_block]
set upper  [[$block findInst u_tile_0] getBBox]
set lower  [[$block findInst u_tile_4] getBBox]
set core   [$block getCoreArea]
set region [odb::dbRegion_create $block link]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {[$lower yMax] + [ord::microns_to_dbu 10]}] \
    [ord::microns_to_dbu 40] [expr {[$upper yMin] - [ord::microns_to_dbu 10]}]

set group [odb::dbGroup_create $region link]
set members 0
foreach inst [$block getInsts] {
    if {[regexp {^u_link_(rx|tx)\.} [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts "Region link holds $members registers"

source flow/top/zones.tcl
zone_groups
