# ============================================================================
# 10_detail_route.tcl
# Detailed routing of the tile
# ============================================================================

set ::clock_tree_built 1
source flow/tile/settings.tcl
source flow/tile/route_settings.tcl
source flow/tile/open_corners.tcl
source flow/common/report_stage.tcl
source flow/tile/report_corners.tcl

set_routing_layers -signal $tile(route_layers) -clock $tile(clock_layers)
lassign [split $tile(route_layers) -] bottom top

detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer $top \
    -droute_end_iter $tile(route_iterations) \
    -output_drc $layout_dir/reports/${stage}_drc.rpt \
    -verbose 1
layout_check_wiring

estimate_parasitics -global_routing
report_stage $layout_dir $stage 0
report_corners $layout_dir $stage
write_db $layout_dir/$stage.odb
