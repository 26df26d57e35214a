# ============================================================================
# 11_fill.tcl
# Filler cells in every free site
# ============================================================================

set ::clock_tree_built 1
source flow/top/route_settings.tcl
source flow/top/open_corners.tcl

filler_placement $top(fill_cells)
global_connect
check_placement -verbose

set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $top(fill_cells)} {
        incr fillers
    }
}
set report [open $layout_dir/reports/$stage.txt w]
puts $report [format "%-22s %s" stage $stage]
puts $report [format "%-22s %d" fillers $fillers]
close $report

write_db $layout_dir/$stage.odb
