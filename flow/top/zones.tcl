# ============================================================================
# zones.tcl
# A channel and east zones of the spine
# ============================================================================

# The A lane, the A holding and read registers sit in the A channel beside
# the A macros' pins. The B lane, the B holding and read registers, the east
# feeders, the east gather and the east copy of the slice write state sit
# east of the cluster beside the B pins and the east tiles. Everything else
# stays west of the cluster. Registers, and the cells of modules that
# synthesis keeps whole, are placed in a zone by name. Other logic goes with
# the registers that it feeds where they share a zone, the rest by a vote of
# its neighbours, and a last pass moves cells to where their nets cross the
# fewest macros.
set zone_registers [dict create \
    a_channel [list {^u_stage_mem\.g_bank\[\d\]\.(a_|read_done|u_a_hold_gate|u_read_gate)} \
                    {^u_cmd_seq\.u_load\.u_lane_a\.}] \
    east      [list {^u_stage_mem\.g_bank\[\d\]\.(b_|u_b_hold_gate)} \
                    {^u_cmd_seq\.u_load\.u_lane_b\.} \
                    {^u_feeder\.g_column\[[23]\]\.} \
                    {^u_slice_write_east\.} \
                    {^u_slice_gather\.(sr|sw)_valid\[[2367]\]}]]

# Modules that synthesis keeps whole place all their cells by name.
set zone_modules [dict create east [list {^u_gather_east\.} {^u_slice_write_east\.}]]

# Nets with more loads than this, such as clocks, resets and the scan
# enable, carry no vote.
set zone_vote_fanout 24

proc zone_seed {inst} {
    global zone_registers zone_modules
    set name [string map [list "\\" ""] [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
        return a_channel
    }
    if {$master eq "fakeram_256x64"} {
        return east
    }
    if {$master eq "mxu_tile"} {
        return [expr {[regexp {u_tile_[2367]$} $name] ? "east" : "west"}]
    }
    foreach {zone patterns} $zone_modules {
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                return $zone
            }
        }
    }
    if {![string match *DFF* $master] && ![string match SDF* $master] && ![string match ICG* $master]} {
        return ""
    }
    foreach {zone patterns} $zone_registers {
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                return $zone
            }
        }
    }
    return west
}

proc zone_nets {inst} {
    global zone_vote_fanout
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getITerms]] > $zone_vote_fanout} {
            continue
        }
        lappend nets $net
    }
    return $nets
}

proc zone_assign {} {
    set block [ord::get_db_block]
    set zone [dict create]
    set free {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} {
            dict set zone [$inst getId] west
            continue
        }
        set seed [zone_seed $inst]
        if {$seed ne ""} {
            dict set zone [$inst getId] $seed
        } elseif {![string match TAPCELL* [[$inst getMaster] getName]]} {
            lappend free $inst
        }
    }

    set free_ids [dict create]
    foreach inst $free {
        dict set free_ids [$inst getId] 1
    }

    # Ports vote for the west, where the link and its clock enter.
    set port_nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getNet] ne "NULL"} {
            dict set port_nets [[$bterm getNet] getId] 1
        }
    }

    # Logic goes with the registers that it feeds: a cell whose loads all
    # lie in one zone takes that zone, from the registers backwards, and no
    # vote moves it.
    set fixed [dict create]
    for {set round 0} {$round < 40} {incr round} {
        set changed 0
        foreach inst $free {
            set id [$inst getId]
            if {[dict exists $fixed $id]} {
                continue
            }
            set zones {}
            set complete 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} {
                    continue
                }
                if {[llength [$net getBTerms]]} {
                    set complete 0
                }
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst} {
                        continue
                    }
                    set other_id [$cell getId]
                    if {[dict exists $fixed $other_id] || ([dict exists $zone $other_id] && ![dict exists $free_ids $other_id])} {
                        lappend zones [dict get $zone $other_id]
                    } else {
                        set complete 0
                    }
                }
            }
            set zones [lsort -unique $zones]
            if {$complete && [llength $zones] == 1} {
                dict set zone $id [lindex $zones 0]
                dict set fixed $id 1
                incr changed
            }
        }
        if {!$changed} {
            break
        }
    }
    puts "zones: [dict size $fixed] cells take the zone of their loads"

    for {set round 0} {$round < 30} {incr round} {
        set changed 0
        foreach inst $free {
            if {[dict exists $fixed [$inst getId]]} {
                continue
            }
            set votes [dict create]
            foreach net [zone_nets $inst] {
                if {[dict exists $port_nets [$net getId]]} {
                    dict incr votes west
                }
                foreach iterm [$net getITerms] {
                    set other [$iterm getInst]
                    if {$other ne $inst && [dict exists $zone [$other getId]]} {
                        dict incr votes [dict get $zone [$other getId]]
                    }
                }
            }
            if {![dict size $votes]} {
                continue
            }
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            set id [$inst getId]
            if {![dict exists $zone $id] || [dict get $zone $id] ne $best} {
                dict set zone $id $best
                incr changed
            }
        }
        if {!$changed} {
            break
        }
    }
    puts "zones: votes settled after [expr {$round + 1}] rounds"

    # A cell then moves to the zone in which the nets around it cross the
    # fewest macros, such as a bank select whose two inputs come from the A
    # channel and whose one output goes west. The macros crossed by a net
    # are counted as the distance between its outermost zones.
    set rank [dict create west 0 a_channel 1 east 2]
    set moved 0
    for {set round 0} {$round < 10} {incr round} {
        set changed 0
        foreach inst $free {
            set id [$inst getId]
            if {![dict exists $zone $id]} {
                continue
            }
            set spans {}
            foreach net [zone_nets $inst] {
                set low 2
                set high 0
                if {[dict exists $port_nets [$net getId]]} {
                    set low 0
                }
                foreach iterm [$net getITerms] {
                    set other [$iterm getInst]
                    if {$other ne $inst && [dict exists $zone [$other getId]]} {
                        set r [dict get $rank [dict get $zone [$other getId]]]
                        set low [expr {min($low, $r)}]
                        set high [expr {max($high, $r)}]
                    }
                }
                if {$low <= $high} {
                    lappend spans [list $low $high]
                }
            }
            set costs {}
            foreach candidate {0 1 2} {
                set cost 0
                foreach span $spans {
                    lassign $span low high
                    incr cost [expr {max($high, $candidate) - min($low, $candidate)}]
                }
                lappend costs $cost
            }
            set current [dict get $rank [dict get $zone $id]]
            set best $current
            foreach candidate {0 1 2} {
                if {[lindex $costs $candidate] < [lindex $costs $best]} {
                    set best $candidate
                }
            }
            if {$best != $current} {
                dict set zone $id [lindex {west a_channel east} $best]
                incr changed
            }
        }
        incr moved $changed
        if {!$changed} {
            break
        }
    }
    puts "zones: $moved moves to fewer crossings"
    return $zone
}

# Region boxes between the macros' halos, and east of the B stack the
# spine less 10 um beside the tiles, whose pin buffers need those rows.
# Taps stay outside every region.
proc zone_regions {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set halo  [expr {2 * $units}]
    set a_west {}
    set a_east {}
    set b_east {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        switch [[$inst getMaster] getName] {
            fakeram_256x128 { lappend a_west [$box xMax]; lappend a_east [$box xMin] }
            fakeram_256x64  { lappend b_east [$box xMax] }
        }
    }
    set upper [[$block findInst u_tile_0] getBBox]
    set lower [[$block findInst u_tile_4] getBBox]
    set core  [$block getCoreArea]
    set margin [expr {10 * $units}]

    # The B stack's pins face east on M4, and every wire that crosses the
    # cluster comes down from M6 beside them, so the east zone starts 6 um
    # past the halo.
    set pin_band [expr {6 * $units}]

    # The west zone holds the spine west of the cluster but for the link's
    # own region.
    set link [lindex [[$block findRegion link] getBoundaries] 0]
    set west_end [expr {[tcl::mathfunc::min {*}$a_east] - $halo}]
    set boxes [dict create]
    dict set boxes west [list \
        [list [$link xMax] [$lower yMax] $west_end [$upper yMin]] \
        [list [$core xMin] [$lower yMax] [$link xMax] [$link yMin]] \
        [list [$core xMin] [$link yMax] [$link xMax] [$upper yMin]]]
    dict set boxes a_channel [list [list [expr {[tcl::mathfunc::min {*}$a_west] + $halo}] [$lower yMax] \
                                   [expr {[tcl::mathfunc::max {*}$a_east] - $halo}] [$upper yMin]]]
    dict set boxes east [list [list [expr {[tcl::mathfunc::max {*}$b_east] + $halo + $pin_band}] \
                              [expr {[$lower yMax] + $margin}] \
                              [$core xMax] [expr {[$upper yMin] - $margin}]]]
    return $boxes
}

proc zone_groups {} {
    set block [ord::get_db_block]
    set zone [zone_assign]
    set counts [dict create]
    dict for {name boxes} [zone_regions] {
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        foreach part $boxes {
            odb::dbBox_create $region {*}$part
        }
        odb::dbGroup_create $region $name
    }
    foreach inst [$block getInsts] {
        set id [$inst getId]
        if {![dict exists $zone $id] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set name [dict get $zone $id]
        dict incr counts $name
        [$block findGroup $name] addInst $inst
    }
    puts "zones: $counts"
}

# Cells that scan, repair or the clock tree added after the zones were
# made join a zone before they are placed, since a cell outside every zone
# may stand only in the tile channels and along the die's edges. A buffer or
# inverter joins the zone of its loads where they share one, which serves
# trees from the leaves up. Any other new cell joins the zone nearest to
# where it stands.
proc zone_of_loads {inst} {
    set zones {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} {
                continue
            }
            if {[[$cell getMaster] isBlock]} {
                lappend zones [zone_seed $cell]
                continue
            }
            set group [$cell getGroup]
            lappend zones [expr {$group eq "NULL" ? "" : [$group getName]}]
        }
    }
    set zones [lsort -unique $zones]
    if {[llength $zones] == 1 && [lindex $zones 0] ni {"" link}} {
        return [lindex $zones 0]
    }
    return ""
}

proc zone_nearest {block inst} {
    lassign [scan_centre_xy $inst] x y
    set best ""
    set distance 0
    foreach name {west a_channel east} {
        foreach box [[$block findRegion $name] getBoundaries] {
            set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
            set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
            if {$best eq "" || $dx + $dy < $distance} {
                set best $name
                set distance [expr {$dx + $dy}]
            }
        }
    }
    return $best
}

proc scan_centre_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc zone_join_buffers {} {
    set block [ord::get_db_block]
    set free {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] eq "NULL" && ![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
            lappend free $inst
        }
    }

    set by_loads 0
    set added 1
    while {$added} {
        set added 0
        set left {}
        foreach inst $free {
            set zone ""
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set zone [zone_of_loads $inst]
            }
            if {$zone ne ""} {
                [$block findGroup $zone] addInst $inst
                incr added
            } else {
                lappend left $inst
            }
        }
        incr by_loads $added
        set free $left
    }

    set by_place 0
    foreach inst $free {
        [$block findGroup [zone_nearest $block $inst]] addInst $inst
        incr by_place
    }
    puts "zone_join_buffers: $by_loads cells joined the zone of their loads, $by_place the nearest zone"
}

# Nets with loads in more than one zone are split so that each crosses a
# macro exactly once: an exit buffer in the driver's zone drives a net that
# holds only an entry buffer in the next zone with loads, and the entry
# buffer drives that zone's loads and the next exit. The nets between exit
# and entry are kept from repair, which would otherwise build trees that
# cross back and forth, and each zone's part is repaired by itself. Clock
# nets, gated ones included, are left to the clock tree.
proc zone_name {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        set name [$group getName]
        return [expr {$name eq "link" ? "west" : $name}]
    }
    if {[[$inst getMaster] isBlock]} {
        return [zone_seed $inst]
    }
    return ""
}

proc zone_buffer {block master name zone x y input output} {
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$block findGroup $zone] addInst $inst
    return $inst
}

proc zone_split_nets {buffer} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set order  {west a_channel east}
    set nets   0
    set added  0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set driver_xy {}
        set loads [dict create]
        set clock 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk GCLK}} {
                set clock 1
            }
            set zone [zone_name [$iterm getInst]]
            if {[$iterm isOutputSignal]} {
                set driver $zone
                set driver_xy [scan_centre_xy [$iterm getInst]]
            } elseif {$zone ne ""} {
                dict lappend loads $zone $iterm
            }
        }
        if {$clock || $driver eq "" || [dict size $loads] == 0 || [dict keys $loads] eq [list $driver]} {
            continue
        }
        incr nets
        set base "zone_[string map {[ _ ] _ . _ / _ \\ {}} [$net getName]]"
        set home [lsearch $order $driver]
        foreach step {-1 1} {
            set source $net
            set source_zone $driver
            set source_xy $driver_xy
            for {set index [expr {$home + $step}]} {$index >= 0 && $index < 3} {incr index $step} {
                set zone [lindex $order $index]
                if {![dict exists $loads $zone]} {
                    continue
                }
                set x 0
                set y 0
                set part [odb::dbNet_create $block ${base}_$zone]
                foreach iterm [dict get $loads $zone] {
                    lassign [scan_centre_xy [$iterm getInst]] lx ly
                    incr x $lx
                    incr y $ly
                    $iterm disconnect
                    $iterm connect $part
                }
                set count [llength [dict get $loads $zone]]
                set x [expr {$x / $count}]
                set y [expr {$y / $count}]

                set crossing [odb::dbNet_create $block ${base}_${zone}_crossing]
                lassign $source_xy sx sy
                zone_buffer $block $master ${base}_${zone}_exit $source_zone $sx $sy $source $crossing
                zone_buffer $block $master ${base}_${zone}_entry $zone $x $y $crossing $part
                $crossing setDoNotTouch 1
                set source $part
                set source_zone $zone
                set source_xy [list $x $y]
                incr added 2
            }
        }
    }
    puts "zone_split_nets: $nets nets across zones, $added buffers"
}
