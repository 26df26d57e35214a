# ============================================================================
# route_settings.tcl
# Clock tree, repair, routing and fill settings of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform's clock wire estimate is about 51 ohm/um. The trunk runs on
# M5, which has 19, so the estimate follows that layer.
set top(clock_layer)      M5
set top(clock_layers)     M4-M7
set top(clock_buffers)    {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set top(clock_root)       BUFx16f_ASAP7_75t_L
set top(clock_skew)       30

# The link's input registers stand in a thin column beside their pins, and
# unbounded clusters strung 22 of them on one leaf wire with 56 ps of delay
# at FF. Clusters are held to this span (um).
set top(cluster_span)     20

# Sign-off holds clock pin slew to 60 ps at TT, and seven pins of a gated
# branch reached 90 ps. The tree aims under this limit at the slow corner
# (ps), where slews run longest.
set top(clock_sink_slew)  60

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------

# Placed and globally routed estimates read slightly better than extraction,
# so repair keeps these margins (ps). The staging macros' view is typical
# only and their pins need 50 ps of hold at every corner, so their inputs
# get a further hold margin on the macro clock pins.
set top(setup_margin)     15
set top(hold_margin)      10
set top(sram_hold_margin) 20

# The link's input budgets count from the mean clock arrival, which a
# session with both corners loaded puts about 5 ps later at FF than a
# session with one corner, as sign-off runs. The registers behind the link's
# input pins get this further hold margin, so that hold there stays near
# 10 ps in one-corner timing. With 4 ps, after the estimates were made to
# read the extraction rules, flat timing read +5.3 ps there.
set top(link_hold_margin) 9

# The routed top's link inputs keep hold cells only while setup at SS stays
# under the first figure, and each cell leaves hold at FF above the second
# (ps, on extracted routes with both corners loaded).
set top(eco_setup_target) 15
set top(eco_hold_target)  13

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals stay off M1, whose tracks the cells' pins and rails take; the
# router still reaches pins there. The tiles' abstracts close M1 to M6
# inside their outline, so only M7 crosses them.
set top(signal_layers)    M2-M7

# Capacity held back from global routing on each layer. The spine's cells
# fill under a fifth of its rows, so less is held back than in the tile.
# Over the staging macros M6 is the only horizontal layer, and every wire
# that crosses the macro cluster runs there or in the strips beside it. The
# wires over a macro are straight and reach no pin there, so M6 keeps all
# its tracks, and M4 keeps the most of the rest.
set top(layer_adjustment) {
    M2 0.35
    M3 0.20
    M4 0.15
    M5 0.15
    M6 0.00
    M7 0.10
}
set top(route_iterations) 64

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers of all three Vt, so that every row finds one of its own
# implant. Decap cells placed after routing can break spacing to the wires.
set top(fill_cells)       {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                           FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                           FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set top(tap_cell)         TAPCELL_ASAP7_75t_R
