# ============================================================================
# route_settings.tcl
# Clock tree, repair, routing and fill settings of the tile
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform's clock wire estimate is about 51 ohm/um; the tree is built
# on M5, which has 19, so the estimate follows that layer.
set tile(clock_layer)     M5
set tile(clock_buffers)   {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set tile(clock_root)      BUFx12f_ASAP7_75t_L
set tile(clock_skew)      25
set tile(clock_layers)    M3-M6

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------

# Estimates of the placed and globally routed wires read slightly better
# than extraction, so setup and hold repair keep these margins (ps).
set tile(setup_margin)    15
set tile(hold_margin)     10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals are routed on M2 to M6, inside the M1 to M6 that the tile may
# use. Router wires and patches on M1 beside the cells' V0 cuts broke the
# deck's V0.M1.AUX.3, and the cells' M1 pins are reached by vias from M2.
set tile(route_layers)    M2-M6

# Capacity held back from global routing on each layer.
set tile(layer_adjustment) {
    M2 0.50
    M3 0.30
    M4 0.25
    M5 0.25
    M6 0.25
}
set tile(route_iterations) 64

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers of all three Vt, so that every row finds one of its own
# implant. Decap cells placed after routing can break spacing to the wires
# over them.
set tile(fill_cells)      {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                           FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                           FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
