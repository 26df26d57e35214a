# ============================================================================
# 9_global_route.tcl
# Global routing and repair on the routed estimates
# ============================================================================

set ::clock_tree_built 1
source flow/top/route_settings.tcl
source flow/top/open_corners.tcl
source flow/common/report_stage.tcl
source flow/top/report_corners.tcl
source flow/top/link_region.tcl
source flow/top/zones.tcl

layout_no_noise_repair
link_input_hold_margin $top(link_hold_margin)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set_routing_layers -signal $top(signal_layers) -clock $top(clock_layers)
foreach {layer adjustment} $top(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

file mkdir $layout_dir/reports
global_route -congestion_report_file $layout_dir/reports/${stage}_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $top(setup_margin)
repair_timing -hold -hold_margin $top(hold_margin)
link_region_join
zone_join_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/reports/${stage}_congestion.rpt

# The hold cells and the nets rerouted round them cost setup on the link's
# input paths, so setup is repaired once more on the updated routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $top(setup_margin)
link_region_join
zone_join_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/reports/${stage}_congestion.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage $layout_dir $stage 0
report_corners $layout_dir $stage
write_db $layout_dir/$stage.odb
write_def $layout_dir/$stage.def
