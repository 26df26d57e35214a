# ============================================================================
# layout_hooks.tcl
# Layout commands outside OpenROAD's own set
# ============================================================================

# The layout scripts call these procedures where the layout tool needs a
# command of its own. Another tool gets its own bodies here.

# Extraction rules of the kit, which the tool's estimates also follow
proc layout_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# Extraction of the routed wires for timing
proc layout_extract {} {
    extract_parasitics -for_timing
}

# Repair without crosstalk cures
proc layout_no_noise_repair {} {
    set_signoff_parts -noise_cures 0
}

# Open or shorted routed wires
proc layout_check_wiring {} {
    check_wiring
}
