# ============================================================================
# open_stage.tcl
# Loads libraries, design and constraints for a stage
# ============================================================================

# LAYOUT_INPUT is the synthesized netlist for the first stage and the
# previous stage's database after it.
set layout_dir $::env(LAYOUT_DIR)
set stage      $::env(LAYOUT_STAGE)

foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}

if {[file extension $::env(LAYOUT_INPUT)] eq ".odb"} {
    read_db $::env(LAYOUT_INPUT)
} else {
    foreach lef $::env(LAYOUT_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(LAYOUT_INPUT)
    link_design $::env(LAYOUT_TOP)
}

read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Same cells as in synthesis: no LVT or SLVT flops or clock gates in repair.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*
              DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL
              ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL DHL* DLL*}
