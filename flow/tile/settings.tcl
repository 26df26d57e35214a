# ============================================================================
# settings.tcl
# Floorplan, pin, grid and scan settings of the tile
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core is sized from the synthesized cell area, as a rectangle three
# wide by two high. Rows are 0.27 um and sites 0.054 um.
set tile(utilization)   0.54
set tile(aspect)        1.5
set tile(site)          asap7sc7p5t
set tile(tap_cell)      TAPCELL_ASAP7_75t_R
set tile(tap_distance)  25

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tile(signal_layers)    M1-M6
set tile(pin_layer)        M3
set tile(supply_pin_layer) M6

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin is on the north edge, which faces the spine. Groups run
# west to east in the order below: the operands from the feeders, the clock
# and controls, the slice write, and the slice read, whose data go back to
# the gather. A bus keeps its bits in order.
set tile(pin_groups) {
    accumulate    {mac_valid mac_acc mac_a mac_b}
    control       {rst_n clk scan_en}
    slice_write   {sw_valid sw_acc sw_column sw_index sw_half sw_zero sw_data}
    slice_read    {sr_valid sr_acc sr_column sr_index sr_half sr_data_valid sr_data}
}

# The pins take the edge from 0.5 um to 52.0 um, counted from the west end
# in the tile's own frame, and the east 35.1 um stay free. At the top the
# staging macros stand in front of that end of the tiles beside them, and no
# wire can reach a pin behind a macro (specification, section 8).
set tile(pin_span)      {0.5 52.0}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set tile(scan_chains)     4
set tile(scan_enable)     scan_en
set tile(scan_in)         scan_in
set tile(scan_out)        scan_out
set tile(scan_buffer)     BUFx4_ASAP7_75t_R
set tile(scan_fanout)     24

# First stages of the two-flop synchronizers, which no chain may end on.
set tile(sync_first)      {*meta}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set tile(place_density)   0.65
