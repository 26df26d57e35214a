# ============================================================================
# 9_global_route.tcl
# Global routing and repair on the routed estimates
# ============================================================================

set ::clock_tree_built 1
source flow/tile/settings.tcl
source flow/tile/route_settings.tcl
source flow/tile/open_corners.tcl
source flow/common/report_stage.tcl
source flow/tile/report_corners.tcl

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set_routing_layers -signal $tile(route_layers) -clock $tile(clock_layers)
foreach {layer adjustment} $tile(layer_adjustment) {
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
repair_timing -setup -skip_pin_swap -setup_margin $tile(setup_margin)
repair_timing -hold -hold_margin $tile(hold_margin)
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/reports/${stage}_congestion.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage $layout_dir $stage 0
report_corners $layout_dir $stage
write_db $layout_dir/$stage.odb
write_def $layout_dir/$stage.def
