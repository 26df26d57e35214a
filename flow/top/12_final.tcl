# ============================================================================
# 12_final.tcl
# Final database, DEF, netlist and extracted timing
# ============================================================================

set ::clock_tree_built 1
source flow/top/route_settings.tcl
source flow/top/open_corners.tcl
source flow/top/report_corners.tcl

# The DEF and the database are written before extraction, which drops the
# router's patches.
write_db  $layout_dir/$stage.odb
write_def $layout_dir/$stage.def
write_verilog -remove_cells [concat $top(fill_cells) $top(tap_cell)] $layout_dir/$stage.v

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

# Cells are the top's own standard cells, without fillers and taps. The
# utilization counts the cells and taps against the core less the tiles and
# staging macros.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {$name in $top(fill_cells)} {
        continue
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {$name eq $top(tap_cell)} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
}
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

layout_extract
write_spef $layout_dir/$stage.spef

set report [open $layout_dir/reports/$stage.txt w]
puts $report [format "%-22s %s" stage $stage]
puts $report [format "%-22s %.3f x %.3f um" outline [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $report [format "%-22s %d" cells $cells]
puts $report [format "%-22s %.1f um2" cell_area $cell_area]
puts $report [format "%-22s %.1f um2" macro_area $macro_area]
puts $report [format "%-22s %.1f um2" core_area $core_area]
puts $report [format "%-22s %.2f %%" utilization [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]]
puts $report [format "%-22s %.2f %%" slvt_share [expr {100.0 * $slvt / max($cells, 1)}]]
puts $report [format "%-22s %.1f ps" setup_ss [sta::worst_slack -max -scene slow]]
puts $report [format "%-22s %.1f ps" hold_ss [sta::worst_slack -min -scene slow]]
puts $report [format "%-22s %.1f ps" hold_ff [sta::worst_slack -min -scene fast]]
close $report

report_corners $layout_dir $stage
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $layout_dir/reports/${stage}_electrical.txt
