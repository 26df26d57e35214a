# ============================================================================
# top_flat_timing.tcl
# Flat setup and hold across the top and tiles
# ============================================================================

# Both levels' final netlists are linked into one design, and each tile copy
# takes the tile's own extracted parasitics at its instance path.
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TILE_V)
read_verilog $::env(FLAT_TOP_V)
link_design mxu_top

set tiles [get_cells -filter "ref_name == mxu_tile" *]
if {[llength $tiles] != 8} {
    error "top_flat_timing: [llength $tiles] tiles linked, 8 expected"
}

read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set setup [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set hold_total [sta::total_negative_slack -min]
set failed [expr {$setup < 0 || $hold < 0}]

set report [open $::env(FLAT_REPORT) w]
puts $report [format "%-22s %s" mode $mode]
puts $report [format "%-22s %s" corner $corner]
puts $report [format "%-22s %d" tiles [llength $tiles]]
puts $report [format "%-22s %.1f ps" setup_wns $setup]
puts $report [format "%-22s %.1f ps" setup_tns $setup_total]
puts $report [format "%-22s %.1f ps" hold_wns $hold]
puts $report [format "%-22s %.1f ps" hold_tns $hold_total]
puts $report [expr {$failed ? "CHECK FAIL" : "CHECK PASS"}]
puts $report ""
close $report

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(FLAT_REPORT)
exit $failed
