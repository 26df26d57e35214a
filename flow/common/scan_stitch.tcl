# ============================================================================
# scan_stitch.tcl
# Scan chains by location and the scan enable tree
# ============================================================================

# Centre of an instance in database units.
proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order for a column of flops: strips of a few rows, walked down (or up) with
# the direction along x reversed in every other strip.
proc scan_serpentine {flops strip down} {
    set keyed {}
    foreach flop $flops {
        lassign [scan_centre $flop] x y
        set band [expr {$y / $strip}]
        if {$down} {
            set band [expr {-$band}]
        }
        set along [expr {($band % 2) ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc scan_net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Every scan flop of the block.
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Stitches FLOPS into one chain for each {input output} pair of port names in
# PORTS. The flops are split into bands by x, west to east, one band for each
# pair in order. A chain starts at its input port, runs down the west half of
# its band and back up the east half, and drives its output port, whose tie
# cell is removed. A chain never ends on a flop whose name matches one of
# SYNC_FIRST.
proc scan_stitch {ports flops sync_first} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]

    set keyed [lmap flop $flops { list [lindex [scan_centre $flop] 0] $flop }]
    set flops [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
    set count  [llength $flops]
    set chains [llength $ports]
    set strip  [expr {round(2.7 * $units)}]

    for {set k 0} {$k < $chains} {incr k} {
        lassign [lindex $ports $k] in_name out_name
        set band [lrange $flops [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
        set half [expr {[llength $band] / 2}]
        set chain [concat \
            [scan_serpentine [lrange $band 0 [expr {$half - 1}]] $strip 1] \
            [scan_serpentine [lrange $band $half end] $strip 0]]

        # Move a synchronizer's first stage back from the end of the chain.
        set end [expr {[llength $chain] - 1}]
        for {set i $end} {$i > 0} {incr i -1} {
            set name [[lindex $chain $i] getName]
            set synchronizer 0
            foreach pattern $sync_first {
                if {[string match $pattern $name]} {
                    set synchronizer 1
                }
            }
            if {!$synchronizer} {
                break
            }
        }
        if {$i != $end} {
            set last [lindex $chain $i]
            set chain [concat [lreplace $chain $i $i] [list $last]]
        }

        # Wire the chain.
        set in_port [$block findBTerm $in_name]
        set previous [scan_net_of $block $in_port $in_name]
        foreach flop $chain {
            [$flop findITerm SI] connect $previous
            set previous [scan_net_of $block [$flop findITerm QN] "[$flop getName]_scan"]
        }

        set out_port [$block findBTerm $out_name]
        set tie_net [$out_port getNet]
        $out_port disconnect
        if {$tie_net ne "NULL"} {
            foreach iterm [$tie_net getITerms] {
                set tie [$iterm getInst]
                if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
                    odb::dbInst_destroy $tie
                }
            }
            if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
                odb::dbNet_destroy $tie_net
            }
        }
        $out_port connect $previous
        puts "scan_stitch: $in_name to $out_name holds [llength $chain] flops, ends at [[lindex $chain end] getName]"
    }
}

# Buffers the scan enable in clusters of FANOUT loads by location, level by
# level, until the port drives FANOUT loads or fewer. The buffers are kept
# from removal, because the enable is held constant in functional timing and
# repair never sees it.
proc scan_buffer_enable {scan_enable buffer fanout} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set master [$db findMaster $buffer]
    set port_net [[$block findBTerm $scan_enable] getNet]
    set strip [expr {round(5.4 * [$block getDbUnitsPerMicron])}]

    set level 0
    set added {}
    while {[llength [$port_net getITerms]] > $fanout} {
        set loads {}
        foreach iterm [$port_net getITerms] {
            lappend loads [$iterm getInst]
        }
        set ordered [scan_serpentine $loads $strip 1]
        set groups [expr {([llength $ordered] + $fanout - 1) / $fanout}]
        for {set g 0} {$g < $groups} {incr g} {
            set group [lrange $ordered [expr {$g * $fanout}] [expr {($g + 1) * $fanout - 1}]]
            set name "scan_enable_buffer_${level}_$g"
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "scan_enable_${level}_$g"]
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
    puts "scan_buffer_enable: [llength $added] buffers in $level levels"
}
