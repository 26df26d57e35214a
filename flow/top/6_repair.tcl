# ============================================================================
# 6_repair.tcl
# Port buffers, electrical and setup repair
# ============================================================================

source flow/common/open_stage.tcl
source flow/common/report_stage.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Every switching port gets its own buffer.
buffer_ports
repair_design

# Slew repair strings small buffers along the long spine nets, which costs
# up to 300 ps on the gather paths from the outer tiles. A setup pass trades
# them for fewer, larger ones before detailed placement.
repair_timing -setup

# buffer_ports skips scan_en, which is held by case analysis, and ring_rst_n,
# which reaches only the first stage of its synchronizer. Their buffers are
# put in by hand after setup repair, which removed them when they came
# first, and are kept from later repair. The buffer's name gets a number.
foreach port {scan_en ring_rst_n} {
    set net [get_name [get_nets -of_objects [get_ports $port]]]
    insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
    set buffer [get_cells ${port}_port_buffer*]
    if {[llength $buffer] != 1} {
        error "no port buffer of $port"
    }
    set_dont_touch $buffer
}

write_db $layout_dir/$stage.odb
report_stage $layout_dir $stage
