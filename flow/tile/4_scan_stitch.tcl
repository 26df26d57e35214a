# ============================================================================
# 4_scan_stitch.tcl
# Scan chains stitched by placement, scan enable buffered
# ============================================================================

source flow/tile/settings.tcl
source flow/common/open_stage.tcl
source flow/common/report_stage.tcl
source flow/common/scan_stitch.tcl

set ports {}
for {set k 0} {$k < $tile(scan_chains)} {incr k} {
    lappend ports [list "$tile(scan_in)\[$k\]" "$tile(scan_out)\[$k\]"]
}
scan_stitch $ports [scan_flops] $tile(sync_first)
scan_buffer_enable $tile(scan_enable) $tile(scan_buffer) $tile(scan_fanout)
global_connect

report_stage $layout_dir $stage
write_db $layout_dir/$stage.odb
