# ============================================================================
# tile_abstract.tcl
# Tile abstract with exact shapes along its edges
# ============================================================================

# The tile's hand-off abstract blocks M1 to M6 over its whole outline, its
# pins included, which leaves the router no way into them. This abstract of
# the same final database closes the interior and keeps every shape within
# half a micron of the edges, so the pins can be reached from the spine.
read_db $::env(TILE_DB)
set block [ord::get_db_block]

# The top's M7 straps join the tile on its M6 supply straps. Where the
# database has no supply pins, the M6 straps are made the pins.
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {[llength [$bterm getBPins]]} {
        continue
    }
    set count 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
                continue
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            $bpin setPlacementStatus FIRM
            incr count
        }
    }
    puts "tile_abstract: $count M6 straps made pins of $name"
}

write_abstract_lef -edge_detail 0.5 $::env(TILE_LEF)
