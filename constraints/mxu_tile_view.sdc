# ============================================================================
# mxu_tile_view.sdc
# Tile constraints for its timing views
# ============================================================================

# Units are those of the ASAP7 Liberty: ps and fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [get_clocks clk]

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

# The views hold the tile's own arcs only. The top gives the drivers,
# uncertainty and derates, so none is set here, and scan_en is left free
# so that the scan arcs stay in the views for the shift mode.
set_input_delay  0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
