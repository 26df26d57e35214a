# ============================================================================
# 12_final.tcl
# Final database, DEF, netlist and extracted timing
# ============================================================================

set ::clock_tree_built 1
source flow/tile/settings.tcl
source flow/tile/route_settings.tcl
source flow/tile/open_corners.tcl
source flow/tile/report_corners.tcl

# The DEF and the database are written before extraction, which drops the
# router's patches.
write_db  $layout_dir/$stage.odb
write_def $layout_dir/$stage.def
write_verilog -remove_cells [concat $tile(fill_cells) $tile(tap_cell)] $layout_dir/$stage.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

layout_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
layout_extract
write_spef $layout_dir/$stage.spef

report_filled $layout_dir $stage $tile(fill_cells)
report_corners $layout_dir $stage
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $layout_dir/reports/${stage}_electrical.txt
