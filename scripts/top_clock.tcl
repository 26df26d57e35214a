# ============================================================================
# top_clock.tcl
# Clock skew and insertion delay across the top and tiles
# ============================================================================

# Every register of the top, and the registers of every tile as its clock
# pin's arrival plus the tile's own insertion delay, must lie within 5% of
# the period of the mean arrival of their clock. The staging macros' clock
# pins are reported only, since their paths are timed in full.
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

# ----------------------------------------------------------------------------
# Tile insertion delay from its view
# ----------------------------------------------------------------------------

# Returns {early late} of the view's clock tree paths at SLEW (ps), by linear
# interpolation over the table's slew index.
proc tile_insertion {view slew} {
    set text [read [set channel [open $view]]]
    close $channel
    if {![regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> index]} {
        error "top_clock: no slew index in $view"
    }
    set index [split $index ,]
    set result {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\(template_2\) \{\s*values\("([^"]+)"\)} $type]
        if {![regexp $pattern $text -> values]} {
            error "top_clock: no $type in $view"
        }
        set values [split $values ,]
        set value [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            set high [lindex $index $i]
            if {$slew <= $high} {
                set low [lindex $index [expr {$i - 1}]]
                set share [expr {($slew - $low) / ($high - $low)}]
                set value [expr {[lindex $values [expr {$i - 1}]] * (1 - $share) + [lindex $values $i] * $share}]
                break
            }
        }
        lappend result $value
    }
    return $result
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# {early late} of the rising clock edge at PIN, in ps.
proc rise_arrival {pin clock} {
    set head "($clock ^) r "
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "top_clock: no arrival of $clock at [get_full_name $pin]"
    }
    list $early $late
}

set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-30s %s" corner $corner]
set failed 0

foreach clock {clk ring_clk} {
    set period [get_property [get_clocks $clock] period]
    set limit [expr {$limit_share * $period}]
    set registers {}
    set macros {}
    set tiles {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            continue
        }
        lassign [rise_arrival $pin $clock] early late
        if {$master eq "mxu_tile"} {
            set slew [get_property $pin slew_max_rise]
            lassign [tile_insertion $::env(CLOCK_TILE_VIEW) $slew] inside_early inside_late
            lappend tiles [list [get_full_name $cell] $early $late \
                [expr {$early + $inside_early}] [expr {$late + $inside_late}]]
        } elseif {[string match fakeram* $master]} {
            lappend macros [list [get_full_name $cell] $early $late]
        } else {
            lappend registers [list [get_full_name $pin] $early $late]
        }
    }
    set count [llength $registers]
    if {$count == 0} {
        puts $report "$clock: no registers"
        set failed 1
        continue
    }

    set means [lmap entry $registers { expr {([lindex $entry 1] + [lindex $entry 2]) / 2} }]
    set mean [expr {[tcl::mathop::+ {*}$means] / $count}]
    set worst [tcl::mathfunc::max {*}[lmap value $means { expr {abs($value - $mean)} }]]
    set earliest [tcl::mathfunc::min {*}[lmap entry $registers { lindex $entry 1 }]]
    set latest [tcl::mathfunc::max {*}[lmap entry $registers { lindex $entry 2 }]]

    puts $report ""
    puts $report [format "%-30s %s, period %.1f ps, limit %.1f ps from the mean" clock $clock $period $limit]
    puts $report [format "%-30s %d" registers $count]
    puts $report [format "%-30s %.1f ps" insertion_mean $mean]
    puts $report [format "%-30s %.1f ps" insertion_earliest $earliest]
    puts $report [format "%-30s %.1f ps" insertion_latest $latest]
    puts $report [format "%-30s %.1f ps" skew_of_means [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
    puts $report [format "%-30s %.1f ps" skew_early_to_late [expr {$latest - $earliest}]]
    puts $report [format "%-30s %.1f ps" farthest_from_mean $worst]
    if {$worst > $limit} {
        set failed 1
    }

    foreach entry $tiles {
        lassign $entry name early late inside_early inside_late
        set offset [expr {($inside_early + $inside_late) / 2 - $mean}]
        puts $report [format "%-30s pin %.1f to %.1f ps, registers %.1f to %.1f ps, %+.1f ps from the mean" \
            $name $early $late $inside_early $inside_late $offset]
        if {abs($offset) > $limit} {
            set failed 1
        }
    }
    foreach entry $macros {
        lassign $entry name early late
        puts $report [format "%-30s pin %.1f to %.1f ps, %+.1f ps from the mean (reported only)" \
            $name $early $late [expr {($early + $late) / 2 - $mean}]]
    }
}

puts $report ""
puts $report [expr {$failed ? "CHECK FAIL" : "CHECK PASS"}]
close $report
exit $failed
