# ============================================================================
# scan_enable.tcl
# Scan enable tree of the top, split at the macro cluster
# ============================================================================

# Buffers the scan enable in clusters of FANOUT loads by location, level by
# level, until the port drives FANOUT loads or fewer, as the tile's tree
# does. Loads on the two sides of a cut (x in dbu) never share a buffer, so
# that the tree crosses the macro cluster, where only M6 runs east-west,
# with few nets. The buffers are kept from removal, because the enable is
# held constant in functional timing and repair never sees it.
proc top_scan_enable_tree {scan_enable buffer fanout cuts} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set master [$db findMaster $buffer]
    set port_net [[$block findBTerm $scan_enable] getNet]
    set strip  [expr {round(5.4 * [$block getDbUnitsPerMicron])}]

    set level 0
    set added {}
    while {[llength [$port_net getITerms]] > $fanout} {
        set sides {}
        foreach iterm [$port_net getITerms] {
            set load [$iterm getInst]
            set x [lindex [scan_centre $load] 0]
            set side 0
            foreach cut $cuts {
                if {$x > $cut} {
                    incr side
                }
            }
            dict lappend sides $side $load
        }
        set grouped {}
        foreach side [lsort -integer [dict keys $sides]] {
            set ordered [scan_serpentine [dict get $sides $side] $strip 1]
            for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
                lappend grouped [lrange $ordered $first [expr {$first + $fanout - 1}]]
            }
        }
        if {[llength $grouped] >= [llength [$port_net getITerms]]} {
            error "top_scan_enable_tree: no two loads share a buffer at level $level"
        }
        set g -1
        foreach group $grouped {
            incr g
            set inst [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$g"]
            set net  [odb::dbNet_create $block "scan_enable_${level}_$g"]
            set x 0
            set y 0
            foreach load $group {
                lassign [scan_centre $load] lx ly
                incr x $lx
                incr y $ly
                foreach iterm [$load getITerms] {
                    if {[$iterm getNet] eq $port_net} {
                        $iterm disconnect
                        $iterm connect $net
                    }
                }
            }
            [$inst findITerm A] connect $port_net
            [$inst findITerm Y] connect $net
            $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $inst setPlacementStatus PLACED
            lappend added $inst
        }
        incr level
    }
    foreach inst $added {
        set_dont_touch [$inst getName]
    }
    puts "top_scan_enable_tree: [llength $added] buffers in $level levels"
}
