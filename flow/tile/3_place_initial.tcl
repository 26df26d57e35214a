# ============================================================================
# 3_place_initial.tcl
# First global placement, which the chains are stitched by
# ============================================================================

source flow/tile/settings.tcl
source flow/common/open_stage.tcl
source flow/common/report_stage.tcl

global_placement -density $tile(place_density) -skip_io

report_stage $layout_dir $stage
write_db $layout_dir/$stage.odb
