# ============================================================================
# link_region.tcl
# Link buffers in the link region, link input hold margin
# ============================================================================

# The link's region keeps other cells out, so the buffers that port and
# hold repair put between a link pin and its register were pushed to the
# region's ends and strung their wires along the west edge, where routing
# then failed. Every buffer in a row from a link pin, up to the first other
# cell, joins the region.
proc link_region_join {} {
    set block [ord::get_db_block]
    set group [$block findGroup link]
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[string match link_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }

    set joined 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$inst getGroup] ne "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
                    continue
                }
                $group addInst $inst
                incr joined
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net ne "NULL" && $other_net ne $net && [$other_net getSigType] eq "SIGNAL"} {
                        lappend next $other_net
                    }
                }
            }
        }
        set nets $next
    }
    puts "link_region_join: $joined buffers joined the link region"
}

# Hold margin on the clock pins of the registers that the link's input pins
# reach, in the calling session only.
proc link_input_hold_margin {margin} {
    set inputs [get_ports {link_in_valid link_in_cmd[*] link_in_data[*] link_out_credit}]
    set registers [get_cells -of_objects [get_fanout -from $inputs -endpoints_only -flat]]
    set clock_pins [get_pins -of_objects $registers -filter "name == CLK"]
    set_clock_uncertainty -hold [expr {8 + $margin}] $clock_pins
    puts "link_input_hold_margin: [llength $clock_pins] registers"
}
