# ============================================================================
# 10_eco.tcl
# Hold cells taken back off the link inputs
# ============================================================================

set ::clock_tree_built 1
source flow/top/route_settings.tcl
source flow/top/open_corners.tcl
source flow/common/report_stage.tcl
source flow/top/report_corners.tcl

set block [ord::get_db_block]
set_routing_layers -signal $top(signal_layers) -clock $top(clock_layers)

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# Hold on the link inputs is repaired on estimates. Every picosecond of
# surplus hold at FF there costs about two of setup at SS, so the inputs
# are timed on the extracted routes and a hold cell that they do not need
# is removed. Since the estimates read the extraction rules, none has been.
layout_extract

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Hold cells on the link inputs
# ----------------------------------------------------------------------------

# Worst slack at D (ps) of a path kind at a corner, and the path.
proc endpoint_path {pin kind corner} {
    lindex [find_timing_paths -to $pin -path_delay $kind -corner $corner] 0
}

# Each hold cell on the fast corner's shortest path into D, with its delay
# from the pin before its input to its output.
proc hold_cells {path} {
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set arrival [get_property $point arrival]
        if {[regexp {^(hold\d+)/Y$} $name -> cell] && $previous ne ""} {
            lappend cells [list $cell [expr {$arrival - $previous}]]
        }
        if {![regexp {^hold\d+/A$} $name]} {
            set previous $arrival
        }
    }
    return $cells
}

set inputs    [get_ports {link_in_valid link_in_cmd[*] link_in_data[*] link_out_credit}]
set endpoints [get_fanout -from $inputs -endpoints_only -flat]

global_route -start_incremental

set removed {}
set touched {}
foreach endpoint $endpoints {
    while 1 {
        set setup [get_property [endpoint_path $endpoint max slow] slack]
        if {$setup >= $top(eco_setup_target)} {
            break
        }
        set shortest [endpoint_path $endpoint min fast]
        set hold [get_property $shortest slack]
        set best ""
        set best_delay 0
        foreach entry [hold_cells $shortest] {
            lassign $entry cell delay
            if {$hold - $delay >= $top(eco_hold_target) && $delay > $best_delay} {
                set best $cell
                set best_delay $delay
            }
        }
        if {$best eq ""} {
            break
        }
        set load [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $best/Y]] -filter "direction == input"] 0]
        remove_buffers $best
        lappend removed $best
        lappend touched $load
    }
}
puts "Hold cells removed from the link inputs: [llength $removed]"

# Every net that lost a cell is routed anew.
set nets {}
foreach load $touched {
    set net [sta::sta_to_db_net [get_nets -of_objects $load]]
    if {$net ni $nets} {
        lappend nets $net
    }
}
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Nets routed anew: [llength $nets]"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

lassign [split $top(signal_layers) -] bottom top_layer
detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer $top_layer \
    -droute_end_iter $top(route_iterations) \
    -output_drc $layout_dir/reports/${stage}_drc.rpt \
    -verbose 1
layout_check_wiring

layout_extract
report_stage $layout_dir $stage 0
report_corners $layout_dir $stage
write_db $layout_dir/$stage.odb
