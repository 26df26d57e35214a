# ============================================================================
# pdn.tcl
# Tile power grid with M6 supply pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 follow the rows. M5 and M6 straps pair VDD and VSS every
# 5.4 um (20 rows), and the M6 straps are the tile's supply pins, which the
# top's M7 straps cross.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

# pdngen also makes supply pins of the M1 and M2 rails where they end at
# the core's edge, in the same pin as the M6 straps. The top joins the tile
# through its M6 straps alone, so each supply gets a new pin with the M6
# shapes only.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set kept {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq $tile(supply_pin_layer)} {
                lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $kept {
        odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
}
