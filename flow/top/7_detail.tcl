# ============================================================================
# 7_detail.tcl
# Detailed placement and placed views
# ============================================================================

source flow/common/open_stage.tcl
source flow/common/report_stage.tcl

source flow/top/link_region.tcl
source flow/top/zones.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

link_region_join
zone_join_buffers
detailed_placement
optimize_mirroring
check_placement -verbose

write_db  $layout_dir/$stage.odb
write_def $layout_dir/$stage.def
report_stage $layout_dir $stage

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $layout_dir/reports/${stage}_paths.txt
