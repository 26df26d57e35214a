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

# The M2 and M4 blockages beside the staging macros steer global routing
# onto M6. They end on the macros' edges, within the M4 spacing of the
# lowest and highest pins, so they are taken out before detailed routing,
# which follows the global routes.
set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    set layer [[[$obstruction getBBox] getTechLayer] getName]
    if {$layer in {M2 M4}} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "Routing blockages on M2 and M4 removed: $removed"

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
