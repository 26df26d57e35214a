# ============================================================================
# 6_repair.tcl
# Electrical and setup repair after placement
# ============================================================================

source flow/tile/settings.tcl
source flow/common/open_stage.tcl
source flow/common/report_stage.tcl

estimate_parasitics -placement
repair_design

# The worst path before setup repair stays in the log.
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# Setup repair here keeps the logic and pins as synthesized, so that the
# equivalence check of the placed netlist stays quick. It mostly resizes and
# swaps Vt on the accumulate loop.
repair_timing -setup -skip_pin_swap
global_connect

report_stage $layout_dir $stage
write_db $layout_dir/$stage.odb
