# ============================================================================
# 6_repair.tcl
# Port buffers, electrical and setup repair
# ============================================================================

source flow/common/open_stage.tcl
source flow/common/report_stage.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Every switching port gets its own buffer. buffer_ports skips scan_en, which
# is held by case analysis, and ring_rst_n, which reaches only the first
# stage of its synchronizer, so their buffers are put in by hand.
buffer_ports
foreach port {scan_en ring_rst_n} {
    insert_buffer -net [get_name [get_nets -of_objects [get_ports $port]]] -buffer_cell BUFx4_ASAP7_75t_R
}
repair_design

# Slew repair strings small buffers along the long spine nets, which costs
# up to 300 ps on the gather paths from the outer tiles. A setup pass trades
# them for fewer, larger ones before detailed placement.
repair_timing -setup

write_db $layout_dir/$stage.odb
report_stage $layout_dir $stage
