# ============================================================================
# report_corners.tcl
# Setup, hold and clock figures of a top stage
# ============================================================================

# Writes REPORTS/STAGE_corners.txt and the stage's row of REPORTS/corners.tsv.
# The caller has set the parasitics.
proc report_corners {layout_dir stage} {
    set figures {}
    foreach corner {slow fast} {
        foreach kind {max min} {
            lappend figures [sta::worst_slack -$kind -scene $corner] \
                [sta::total_negative_slack -$kind -scene $corner]
        }
    }

    set report $layout_dir/reports/${stage}_corners.txt
    set channel [open $report w]
    puts $channel [format "%-8s %10s %12s %10s %12s" corner setup_ps setup_tns_ps hold_ps hold_tns_ps]
    foreach corner {slow fast} values [list [lrange $figures 0 3] [lrange $figures 4 7]] {
        puts $channel [format "%-8s %10.1f %12.1f %10.1f %12.1f" $corner {*}$values]
    }
    puts $channel ""
    close $channel
    foreach corner {slow fast} {
        report_clock_skew -corner $corner -digits 1 >> $report
        report_clock_skew -hold -corner $corner -digits 1 >> $report
        report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
        report_checks -path_delay min -corner $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

    set summary $layout_dir/reports/corners.tsv
    set rows {}
    if {[file exists $summary]} {
        set channel [open $summary]
        foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
            if {[lindex [split $line \t] 0] ne $stage} {
                lappend rows $line
            }
        }
        close $channel
    }
    lappend rows [join [concat $stage [lmap value $figures { format %.1f $value }]] \t]
    set channel [open $summary w]
    puts $channel [join {stage setup_ss_ps tns_ss_ps hold_ss_ps hold_tns_ss_ps
                         setup_ff_ps tns_ff_ps hold_ff_ps hold_tns_ff_ps} \t]
    puts $channel [join [lsort -dictionary $rows] \n]
    close $channel
}
