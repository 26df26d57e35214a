# ============================================================================
# synth.tcl
# Synthesis of one level to ASAP7 cells
# ============================================================================

set level   [lindex $argv 0]
set out     $::env(SYNTH_OUT)
set threads $::env(SYNTH_THREADS)

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# RVT comes first, so it sets the units. DFFHQx4 has no scan twin, and the
# lower Vt flops, latches and clock gates are barred so that every register
# and gate on the clock is RVT. Scan flops come in after the floorplan, and
# the smallest fractional sizes are barred as in the kit's own flow.
set sequential_lvt {}
foreach vt {L SL} {
    foreach kind {DFF DHL DLL ICG} {
        lappend sequential_lvt ${kind}*_ASAP7_75t_$vt
    }
}
set dont_use [concat DFFHQx4_ASAP7_75t_* $sequential_lvt SDF* *x1p*_ASAP7* *xp*_ASAP7*]

read_liberty -dont_use $dont_use {*}$::env(SYNTH_LIBS)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and none is joined or dropped for
# being constant or equal from reset on, because the sign-off RTL comparison
# pairs registers by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Each constant output gets a tie cell of its own, which the scan stitch
# removes when it drives scan_out from a chain.
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Modules that the floorplan places apart keep their borders, so that no
# logic is shared across them, and their cells are named by their instance
# in the flat netlist.
set keep [expr {[info exists ::env(SYNTH_KEEP)] ? $::env(SYNTH_KEEP) : ""}]
if {[llength $keep]} {
    set_keep_hierarchy {*}$keep
}

set read_options [list -top $level]
foreach parameter $::env(SYNTH_PARAMS) {
    lappend read_options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)
link_design $level

# Clock gates are instantiated in their wrapper and stay, enabled or not.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

if {[llength $keep]} {
    write_netlist -flat -paths $out/$level.v
} else {
    write_netlist $out/$level.v
}
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
