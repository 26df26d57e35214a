# ============================================================================
# report_stage.tcl
# Timing, size and threshold figures of a stage
# ============================================================================

# Writes REPORTS/STAGE.txt and the stage's row of REPORTS/summary.tsv.
# Slack is at the slow corner with the constraints' derates and uncertainty.
proc report_stage {layout_dir stage {parasitics 1}} {
    set block [ord::get_db_block]
    if {$parasitics} {
        estimate_parasitics -placement
    }

    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set cells 0
    set slvt 0
    set cell_area 0.0
    set tap_area 0.0
    set units [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[string match TAPCELL* [$master getName]]} {
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }

    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set utilization [expr {100.0 * ($cell_area + $tap_area) / $core_area}]
    set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]

    file mkdir $layout_dir/reports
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

    # One row for each stage, in stage order.
    set summary $layout_dir/reports/summary.tsv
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
    lappend rows [join [list $stage [format %.1f $wns] [format %.1f $tns] $cells \
        [format %.2f $utilization] [format %.2f $slvt_share]] \t]
    set channel [open $summary w]
    puts $channel [join {stage wns_ps tns_ps cells utilization_pct slvt_pct} \t]
    puts $channel [join [lsort $rows] \n]
    close $channel
}
