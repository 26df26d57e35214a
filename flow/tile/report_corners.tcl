# ============================================================================
# report_corners.tcl
# Setup, hold and clock figures of a stage at both corners
# ============================================================================

# Writes REPORTS/STAGE_corners.txt and the stage's row of
# REPORTS/corners.tsv. The caller has set the parasitics.
proc report_corners {layout_dir stage} {
    set figures {}
    foreach corner {slow fast} {
        lappend figures \
            [sta::worst_slack -max -scene $corner] \
            [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] \
            [sta::total_negative_slack -min -scene $corner]
    }

    set report $layout_dir/reports/${stage}_corners.txt
    set channel [open $report w]
    puts $channel [format "%-8s %10s %12s %10s %12s" corner setup_ps setup_tns_ps hold_ps hold_tns_ps]
    foreach corner {slow fast} {values} [list [lrange $figures 0 3] [lrange $figures 4 7]] {
        puts $channel [format "%-8s %10.1f %12.1f %10.1f %12.1f" $corner {*}$values]
    }
    puts $channel ""
    close $channel
    foreach corner {slow fast} {
        report_clock_skew -corner $corner -digits 1 >> $report
        report_clock_skew -hold -corner $corner -digits 1 >> $report
        report_checks -path_delay min -corner $corner -fields {slew cap fanout} -digits 1 >> $report
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

    set summary $layout_dir/reports/corners.tsv
    set rows {}
    if {[file exists $summary]} {
        set channel [open $summary]
        foreach line [split [string trim [read $channel]] \n] {
            set name [lindex [split $line \t] 0]
            if {$name ne "stage" && $name ne $stage} {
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

# Size and slack of a filled layout, written like report_stage's figures:
# REPORTS/STAGE.txt and the stage's row of REPORTS/summary.tsv. Fillers and
# taps are no cells here, and utilization counts cells and taps.
proc report_filled {layout_dir stage fill_cells} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set cell_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {$name in $fill_cells} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[string match TAPCELL* $name]} {
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set utilization [expr {100.0 * ($cell_area + $tap_area) / $core_area}]
    set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]

    set report [open $layout_dir/reports/$stage.txt w]
    puts $report [format "%-22s %s" stage $stage]
    puts $report [format "%-22s %.1f ps" wns $wns]
    puts $report [format "%-22s %.1f ps" tns $tns]
    puts $report [format "%-22s %d" cells $cells]
    puts $report [format "%-22s %.1f um2" cell_area $cell_area]
    puts $report [format "%-22s %.1f um2" core_area $core_area]
    puts $report [format "%-22s %.2f %%" utilization $utilization]
    puts $report [format "%-22s %.2f %%" slvt_share $slvt_share]
    puts $report ""
    close $report
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 -group_path_count 5 \
        >> $layout_dir/reports/$stage.txt

    set summary $layout_dir/reports/summary.tsv
    set channel [open $summary]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set rows [lmap line [lrange $lines 1 end] {
        expr {[lindex [split $line \t] 0] eq $stage ? [continue] : $line}
    }]
    lappend rows [join [list $stage [format %.1f $wns] [format %.1f $tns] $cells \
        [format %.2f $utilization] [format %.2f $slvt_share]] \t]
    set channel [open $summary w]
    puts $channel [lindex $lines 0]
    puts $channel [join [lsort -dictionary $rows] \n]
    close $channel
}
