# ============================================================================
# 7_detail.tcl
# Detailed placement and the placed views
# ============================================================================

source flow/tile/settings.tcl
source flow/common/open_stage.tcl
source flow/common/report_stage.tcl

detailed_placement
check_placement -verbose

report_stage $layout_dir $stage
write_db $layout_dir/$stage.odb
write_def $layout_dir/$stage.def
write_verilog $layout_dir/$stage.v
