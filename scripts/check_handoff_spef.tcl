# ============================================================================
# check_handoff_spef.tcl
# Parasitic annotation of a hand-off netlist
# ============================================================================

set level $::env(CHECK_LEVEL)

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $level
read_spef $::env(CHECK_SPEF)

# ----------------------------------------------------------------------------
# Unannotated drivers
# ----------------------------------------------------------------------------

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set lines [split [string trim $text] \n]
set unannotated {}
set partial {}
set counts {}
set group ""
foreach line $lines {
    set line [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set group unannotated
        lappend counts $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set group partial
        lappend counts $count
    } elseif {$group ne "" && $line ne ""} {
        lappend $group $line
    } elseif {$line ne ""} {
        error "unparsed annotation report line: $line"
    }
}
if {[llength $counts] != 2 || [lindex $counts 0] != [llength $unannotated]
    || [lindex $counts 1] != [llength $partial]} {
    error "annotation report not understood: $text"
}

# A driver that is left open, or whose net reaches no load, has no wire to
# extract, so it is listed with that reason and passes. Every other gap
# fails. A driver is a cell's output pin or an input port of the level, such
# as an unused bit of a bus.
set failures {}
set unloaded {}
foreach name $unannotated {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set port [get_ports -quiet $name]
        if {$port eq "" || [get_property $port direction] ni {input bidirect}} {
            lappend failures "$name: unannotated, and no such pin or input port"
            continue
        }
        set net [get_nets -quiet $name]
        if {$net ne "" && [get_full_name $port] ni [lmap other [get_ports -quiet -of_objects $net] {get_full_name $other}]} {
            lappend failures "$name: unannotated input port, and its net is not found by its name"
            continue
        }
    }
    if {$net in {"" NULL}} {
        lappend unloaded "$name open"
        continue
    }
    set loads 0
    foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] in {input bidirect}} {
            incr loads
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] in {output bidirect}} {
            incr loads
        }
    }
    if {$loads} {
        lappend failures "$name: unannotated net [get_full_name $net] with $loads loads"
    } else {
        lappend unloaded "$name net [get_full_name $net] without load"
    }
}
foreach name $partial {
    lappend failures "$name: partially annotated"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-22s %s" level $level]
puts $report [format "%-22s %s" parasitics [file tail $::env(CHECK_SPEF)]]
puts $report [format "%-22s %d" nets [llength [get_nets -hierarchical *]]]
puts $report [format "%-22s %d" unannotated [llength $unannotated]]
puts $report [format "%-22s %d" partially_annotated [llength $partial]]
puts $report [format "%-22s %d" open_outputs [llength $unloaded]]
foreach entry $unloaded {
    puts $report "  no wire: $entry"
}
foreach failure [lrange $failures 0 39] {
    puts $report "FAIL $failure"
}
if {[llength $failures] > 40} {
    puts $report "FAIL and [expr {[llength $failures] - 40}] more"
}
puts $report [expr {[llength $failures] ? "CHECK FAIL" : "CHECK PASS"}]
close $report
exit [expr {[llength $failures] ? 1 : 0}]
