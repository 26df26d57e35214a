# ============================================================================
# 2_scan_swap.tcl
# Scan flops in place of plain flops
# ============================================================================

source flow/common/open_stage.tcl
source flow/common/report_stage.tcl
source flow/common/scan_swap.tcl

scan_swap scan_en

write_db $layout_dir/$stage.odb
report_stage $layout_dir $stage 0
