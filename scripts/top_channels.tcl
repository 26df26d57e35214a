# ============================================================================
# top_channels.tcl
# Widths of the channels between neighbouring tiles
# ============================================================================

# Tiles that overlap in y form a row, and each gap between neighbours in a
# row is a channel. No channel may be wider than the specification's limit.
set limit 12.0

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mxu_tile"} {
        set box [$inst getBBox]
        lappend tiles [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set report [open $::env(CHANNEL_REPORT) w]
set failed [expr {[llength $tiles] != 8}]
puts $report [format "%-22s %d (8 expected)" tiles [llength $tiles]]

set rows {}
foreach tile [lsort -integer -index 2 $tiles] {
    set placed 0
    for {set i 0} {$i < [llength $rows]} {incr i} {
        set first [lindex $rows $i 0]
        if {[lindex $tile 2] < [lindex $first 4] && [lindex $first 2] < [lindex $tile 4]} {
            lset rows $i [concat [lindex $rows $i] [list $tile]]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend rows [list $tile]
    }
}

set widest 0.0
foreach row $rows {
    set row [lsort -integer -index 1 $row]
    for {set i 1} {$i < [llength $row]} {incr i} {
        set west [lindex $row [expr {$i - 1}]]
        set east [lindex $row $i]
        set width [ord::dbu_to_microns [expr {[lindex $east 1] - [lindex $west 3]}]]
        set widest [expr {max($widest, $width)}]
        puts $report [format "%-22s %8.3f um" "[lindex $west 0] to [lindex $east 0]" $width]
        if {$width > $limit || $width < 0} {
            set failed 1
        }
    }
}
puts $report [format "%-22s %8.3f um (limit %.1f um)" widest $widest $limit]
puts $report [expr {$failed ? "CHECK FAIL" : "CHECK PASS"}]
close $report
exit $failed
