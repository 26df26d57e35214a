# ============================================================================
# mxu_tile_func.sdc
# Tile constraints in functional mode
# ============================================================================

# Units are those of the ASAP7 Liberty: ps and fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

# scan_en is a static input, held low whenever the unit runs its function,
# so the scan multiplexers and the clock gates' test enables are timed in
# shift only.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every input is captured by a register at its pin and every output is
# driven by one. The top's register and wire take 550 ps of the cycle at each
# side. rst_n is the top's registered copy and is timed like any input.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$outside -max 550 $inputs
set_input_delay  {*}$outside -min 30  $inputs
set_output_delay {*}$outside -max 550 $outputs
set_output_delay {*}$outside -min 0   $outputs
