# ============================================================================
# open_corners.tcl
# Loads a top stage with slow and fast corners
# ============================================================================

source tools/layout_hooks.tcl
set layout_dir $::env(LAYOUT_DIR)
set stage      $::env(LAYOUT_STAGE)

define_corners slow fast
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LAYOUT_FAST_LIBS) {
    read_liberty -corner fast $lib
}

read_db $::env(LAYOUT_INPUT)

# Port budgets count from the registers' mean clock arrival once the tree
# stands. Every stage after the tree sets ::clock_tree_built before this.
read_sdc $::env(LAYOUT_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $top(clock_layer)

# The platform gives M8 and M9 no resistance, and the grid's drop analysis
# stops without it. The values are those of the extraction rules (ohm/um).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimates read the extraction rules, so that the clock arrivals on which
# hold is repaired are those of the routed layout. On the platform's layer
# values alone the clock wires came out slow: on the globally routed top at
# FF the link input registers' clock was 261.0 ps late against 230.3 ps
# extracted, and the registers' mean 250.7 ps against 223.3 ps, so hold
# repair put surplus cells on the link inputs. With the rules the estimate
# read 226.7 ps and 221.8 ps.
layout_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*
              DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL
              ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL DHL* DLL*}
