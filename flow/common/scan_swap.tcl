# ============================================================================
# scan_swap.tcl
# Replaces every flop by its ASAP7 scan twin
# ============================================================================

# DFFHQNx<n> becomes SDFHx<n> and DFFLQNx<n> becomes SDFLx<n>, of the same Vt.
# Both have QN only, so the logic is unchanged. The new instance keeps the
# name, place and nets of the old one, and its scan enable joins the port.
# The scan inputs stay open until the chains are stitched.
proc scan_swap {scan_enable} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
            continue
        }
        set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "scan_swap: no scan twin for $master_name"
        }

        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location  [$inst getLocation]
        set status    [$inst getPlacementStatus]
        set orient    [$inst getOrient]

        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan_swap: $swapped flops replaced by scan flops"
    return $swapped
}
