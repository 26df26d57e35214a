# ============================================================================
# pins.tcl
# Pin regions of the top, found from the placed tiles
# ============================================================================

set block [ord::get_db_block]
set upper [[$block findInst u_tile_0] getBBox]
set lower [[$block findInst u_tile_4] getBBox]
set spine_bottom [ord::dbu_to_microns [$lower yMax]]
set spine_top    [ord::dbu_to_microns [$upper yMin]]

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# The link, its clock and its reset take the west edge beside the link's
# placement region, which stops 10 um short of the tiles. Pins beyond the
# region's ends had to turn into it along one row and overflowed there.
set_io_pin_constraint \
    -region [format "left:%.3f-%.3f" [expr {$spine_bottom + 10}] [expr {$spine_top - 10}]] \
    -pin_names [get_ports {clk rst_n link_*}]

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# Ring and scan pins sit at the mouths of the channels between the lower
# tiles, and are routed up through them. Chain 15 shifts on ring_clk and
# stays with the ring. Chains 0 to 13 begin in tile k/2 and go on through
# the top's flops beside that tile, so each chain's pins take the mouth on
# its tile's side of the macro cluster: the west mouth for the two west
# columns and the east mouth for the two east columns. The middle mouth
# opens under the cluster and takes only scan_en.
set mouths {}
for {set column 4} {$column < 7} {incr column} {
    set west [ord::dbu_to_microns [[[$block findInst u_tile_$column] getBBox] xMax]]
    set east [ord::dbu_to_microns [[[$block findInst u_tile_[expr {$column + 1}]] getBBox] xMin]]
    lappend mouths [format "bottom:%.3f-%.3f" $west $east]
}

set mouth_pins [list [get_ports {ring_* scan_in[15] scan_out[15]}] [get_ports scan_en] {}]
for {set chain 0} {$chain < 15} {incr chain} {
    set column [expr {($chain / 2) % 4}]
    set mouth  [expr {$column < 2 ? 0 : 2}]
    lset mouth_pins $mouth [concat [lindex $mouth_pins $mouth] \
        [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]]
}
foreach region $mouths pins $mouth_pins {
    set_io_pin_constraint -region $region -pin_names $pins
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096
