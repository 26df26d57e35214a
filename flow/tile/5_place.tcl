# ============================================================================
# 5_place.tcl
# Timing-driven global placement
# ============================================================================

source flow/tile/settings.tcl
source flow/common/open_stage.tcl
source flow/common/report_stage.tcl

global_placement -timing_driven -density $tile(place_density) -skip_io
global_connect

report_stage $layout_dir $stage
write_db $layout_dir/$stage.odb
