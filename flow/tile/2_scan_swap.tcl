# ============================================================================
# 2_scan_swap.tcl
# Scan flops in place of plain flops
# ============================================================================

source flow/tile/settings.tcl
source flow/common/open_stage.tcl
source flow/common/report_stage.tcl
source flow/common/scan_swap.tcl

scan_swap $tile(scan_enable)

report_stage $layout_dir $stage 0
write_db $layout_dir/$stage.odb
