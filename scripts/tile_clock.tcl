# ============================================================================
# tile_clock.tcl
# Clock skew and insertion delay over the tile's registers
# ============================================================================

# Every register clock pin, clock gates left out, must lie within 5% of the
# period of the mean arrival at each corner.
set limit_share 0.05

set corner $::env(CLOCK_CORNER)
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set period [get_property [get_clocks clk] period]
set head "(clk ^) r "
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "tile_clock: no arrival at [get_full_name $pin]"
    }
    lappend arrivals [list [get_full_name $pin] $early $late]
}

set count [llength $arrivals]
set means [lmap entry $arrivals { expr {([lindex $entry 1] + [lindex $entry 2]) / 2} }]
set mean [expr {[tcl::mathop::+ {*}$means] / $count}]
set earliest [tcl::mathfunc::min {*}[lmap entry $arrivals { lindex $entry 1 }]]
set latest [tcl::mathfunc::max {*}[lmap entry $arrivals { lindex $entry 2 }]]
set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
set limit [expr {$limit_share * $period}]
set worst [tcl::mathfunc::max {*}[lmap value $means { expr {abs($value - $mean)} }]]

set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-30s %s" corner $corner]
puts $report [format "%-30s %d" registers $count]
puts $report [format "%-30s %.1f ps" insertion_mean $mean]
puts $report [format "%-30s %.1f ps" insertion_earliest $earliest]
puts $report [format "%-30s %.1f ps" insertion_latest $latest]
puts $report [format "%-30s %.1f ps" skew_of_means $spread]
puts $report [format "%-30s %.1f ps" skew_early_to_late [expr {$latest - $earliest}]]
puts $report [format "%-30s %.1f ps (limit %.1f ps)" farthest_from_mean $worst $limit]
set failed [expr {$count == 0 || $worst > $limit}]
puts $report [expr {$failed ? "CHECK FAIL" : "CHECK PASS"}]
close $report
exit $failed
