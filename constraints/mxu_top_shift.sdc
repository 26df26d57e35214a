# ============================================================================
# mxu_top_shift.sdc
# Scan shift mode constraints of the top
# ============================================================================

# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is held high for the whole shift, so every flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The staging macros have a typical view only, so they carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

set clk_arrival  [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The tester drives and samples the chains with 40% of the shift period each.
set scan_clk_inputs  {}
set scan_clk_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_clk_inputs  [get_ports "scan_in\[$chain\]"]
    lappend scan_clk_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$clk_arrival  -max 4000 $scan_clk_inputs
set_input_delay  {*}$clk_arrival  -min 0    $scan_clk_inputs
set_output_delay {*}$clk_arrival  -max 4000 $scan_clk_outputs
set_output_delay {*}$clk_arrival  -min 0    $scan_clk_outputs

set_input_delay  {*}$ring_arrival -max 4000 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_arrival -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$ring_arrival -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_arrival -min 0    [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Core link (clk)
# ----------------------------------------------------------------------------

set link_inputs  [get_ports {link_in_valid link_in_cmd[*] link_in_data[*] link_out_credit}]
set link_outputs [get_ports {link_in_credit link_out_valid link_out_data[*] link_out_tag[*]}]

set_input_delay  {*}$clk_arrival  -max 612  $link_inputs
set_input_delay  {*}$clk_arrival  -min 0    $link_inputs
set_output_delay {*}$clk_arrival  -max 612  $link_outputs
set_output_delay {*}$clk_arrival  -min 0    $link_outputs

# ----------------------------------------------------------------------------
# Register ring (ring_clk)
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_arrival -max 1800 $ring_inputs
set_input_delay  {*}$ring_arrival -min 0    $ring_inputs
set_output_delay {*}$ring_arrival -max 1800 $ring_outputs
set_output_delay {*}$ring_arrival -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous and feeds only its two-flop synchronizer in the clk
# domain, so it is bounded by one clk period of the functional mode.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so it has no hold edge to check against.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous and feeds only its two-flop synchronizer in the
# ring_clk domain, so it is bounded by one functional ring_clk period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no clock, so it has no hold edge to check against.
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Channel table crossing
# ----------------------------------------------------------------------------

# No chain crosses between the clocks, which stay asynchronous in shift. The
# functional crossing keeps its bound of one functional clk period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge and its status flag are bounded alike.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them has no fixed edge.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
