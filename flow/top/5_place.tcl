# ============================================================================
# 5_place.tcl
# Timing-driven global placement
# ============================================================================

source flow/common/open_stage.tcl
source flow/common/report_stage.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

global_placement -timing_driven -incremental -density 0.60

write_db $layout_dir/$stage.odb
report_stage $layout_dir $stage
