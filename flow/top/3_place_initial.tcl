# ============================================================================
# 3_place_initial.tcl
# Spine region, first global placement and pins
# ============================================================================

source flow/common/open_stage.tcl
source flow/common/report_stage.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
source flow/top/regions.tcl

# A wire-length placement gives the pins their order along the edges and the
# scan stitch its flop locations.
global_placement -skip_io -density 0.60
source flow/top/pins.tcl
global_placement -density 0.60

write_db $layout_dir/$stage.odb
report_stage $layout_dir $stage
