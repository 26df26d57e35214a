# ============================================================================
# 8_cts.tcl
# Clock tree and post-tree repair of the tile
# ============================================================================

set ::clock_tree_built 0
source flow/tile/settings.tcl
source flow/tile/route_settings.tcl
source flow/tile/open_corners.tcl
source flow/common/report_stage.tcl
source flow/tile/report_corners.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Each switching port gets a buffer of its own between the pin and the
# logic. scan_en is under case analysis, which buffer_ports passes by, and
# already drives the buffer tree of the scan stitch.
buffer_ports -inputs -outputs
detailed_placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set_routing_layers -clock $tile(clock_layers)
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $tile(clock_buffers) \
    -root_buf $tile(clock_root) \
    -max_skew $tile(clock_skew)
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port budgets count from the
# registers' mean clock arrival rather than from the ideal clock.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -skip_pin_swap -setup_margin $tile(setup_margin)
repair_timing -hold -hold_margin $tile(hold_margin)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage $layout_dir $stage 0
report_corners $layout_dir $stage
write_db $layout_dir/$stage.odb
