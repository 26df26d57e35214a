# ============================================================================
# mxu_top_view.sdc
# Top constraints for its timing views
# ============================================================================

# Units are those of the ASAP7 Liberty: ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 941  [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

# The views hold the unit's own arcs only. The cluster gives the drivers,
# loads, uncertainty and derates, so none is set here, and scan_en is left
# free so that the scan arcs stay in the views for the shift mode. The ring
# ports and chain 15 are taken again against ring_clk.
set_input_delay  0 -clock clk      [all_inputs -no_clocks]
set_output_delay 0 -clock clk      [all_outputs]
set_input_delay  0 -clock ring_clk [get_ports {ring_in_valid ring_in_data[*] scan_in[15] ring_rst_n}]
set_output_delay 0 -clock ring_clk [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]

# ----------------------------------------------------------------------------
# Resets and crossings
# ----------------------------------------------------------------------------

# As in the functional constraints: each reset reaches only its two-flop
# synchronizer, and the ring table crosses between the clocks through a
# handshake whose data is held while the request is high.
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
