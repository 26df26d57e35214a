# ============================================================================
# 10_detail_route.tcl
# Detailed routing of the top
# ============================================================================

set ::clock_tree_built 1
source flow/top/route_settings.tcl
source flow/top/open_corners.tcl
source flow/common/report_stage.tcl
source flow/top/report_corners.tcl

set_routing_layers -signal $top(signal_layers) -clock $top(clock_layers)
lassign [split $top(signal_layers) -] bottom top_layer

detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer $top_layer \
    -droute_end_iter $top(route_iterations) \
    -output_drc $layout_dir/reports/${stage}_drc.rpt \
    -verbose 1
layout_check_wiring

estimate_parasitics -global_routing
report_stage $layout_dir $stage 0
report_corners $layout_dir $stage
write_db $layout_dir/$stage.odb
