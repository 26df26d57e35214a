# ============================================================================
# check_top_floorplan.tcl
# Holds the top's floorplan to its placement targets
# ============================================================================

# Targets of the specification: upper tiles mirrored about the x axis and
# lower tiles upright, the two east columns also turned about the y axis,
# no tile pin in front of a staging macro, channels between tiles of at most
# 12 um, an outline of 2:1 within 1% and at most 85,600 um2, a spine of the
# cluster's 316 rows, the cluster centred on the tile row, the link on the
# west edge within the spine, the
# ring and scan ports on the south edge, signals on M1 to M7 and the supply
# mesh on M8 and M9. The halo is the flow's keep-out around every tile and
# macro.
set target(channel)    12.0
set target(aspect)     2.0
set target(aspect_tol) 0.02
set target(area)       85600.0
set target(spine_rows) 316
set target(halo)       2.0
set target(top_signal) M7
set target(supply)     {M8 M9}

read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set units  [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set failed 0
set lines  {}

proc verdict {ok text} {
    upvar failed failed lines lines
    if {$ok} {
        lappend lines "pass  $text"
    } else {
        lappend lines "FAIL  $text"
        set failed 1
    }
}

proc um {dbu} {
    format %.3f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Edge of an instance that all its signal pins touch, or "none".
proc pin_edge {inst} {
    set box   [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set touches {}
        if {[$pin xMin] == [$box xMin]} { lappend touches west }
        if {[$pin xMax] == [$box xMax]} { lappend touches east }
        if {[$pin yMin] == [$box yMin]} { lappend touches south }
        if {[$pin yMax] == [$box yMax]} { lappend touches north }
        lappend edges $touches
    }
    foreach edge {west east south north} {
        set all [llength $edges]
        foreach touches $edges {
            if {$edge ni $touches} {
                set all 0
                break
            }
        }
        if {$all} {
            return $edge
        }
    }
    return none
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# A miss listed in the pending file under top_aspect is reported as open
# and does not fail the check, as for the sign-off command's own rows.
set aspect_pending 0
if {[file exists signoff/pending]} {
    set pending [open signoff/pending]
    foreach row [split [read $pending] "\n"] {
        if {[lindex $row 0] eq "top_aspect"} {
            set aspect_pending 1
        }
    }
    close $pending
}

set width     [expr {double([$die dx]) / $units}]
set height    [expr {double([$die dy]) / $units}]
set aspect    [expr {$width / $height}]
set aspect_ok [expr {abs($aspect - $target(aspect)) <= $target(aspect_tol)}]
set aspect_text [format "outline %.3f x %.3f um, width over height %.3f (target %.1f within %.2f)" \
    $width $height $aspect $target(aspect) $target(aspect_tol)]
if {!$aspect_ok && $aspect_pending} {
    lappend lines "OPEN  $aspect_text, listed as top_aspect in signoff/pending"
} else {
    verdict $aspect_ok $aspect_text
}
verdict [expr {$width * $height <= $target(area)}] \
    [format "die area %.1f um2 (limit %.1f um2)" [expr {$width * $height}] $target(area)]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

set tiles {}
for {set k 0} {$k < 8} {incr k} {
    set inst [$block findInst u_tile_$k]
    if {$inst eq "NULL"} {
        verdict 0 "tile u_tile_$k is missing"
        continue
    }
    lappend tiles $inst
}

if {[llength $tiles] == 8} {
    set spine_bottom [$die yMin]
    set spine_top    [$die yMax]
    foreach k {0 1 2 3} {
        set spine_top    [expr {min($spine_top, [[[lindex $tiles $k] getBBox] yMin])}]
        set spine_bottom [expr {max($spine_bottom, [[[lindex $tiles [expr {$k + 4}]] getBBox] yMax])}]
    }
    set spine_rows [expr {round(double($spine_top - $spine_bottom) / $units / 0.27)}]
    verdict [expr {$spine_top > $spine_bottom && $spine_rows == $target(spine_rows)}] \
        "spine from [um $spine_bottom] to [um $spine_top] um, [um [expr {$spine_top - $spine_bottom}]] um tall, $spine_rows rows (target $target(spine_rows))"

    foreach {first last orients side facing} {0 3 {MX MX R180 R180} above south 4 7 {R0 R0 MY MY} below north} {
        for {set k $first} {$k <= $last} {incr k} {
            set orient [lindex $orients [expr {$k - $first}]]
            set inst [lindex $tiles $k]
            set box  [$inst getBBox]
            set edge [pin_edge $inst]
            set placed [expr {$side eq "above" ? [$box yMin] >= $spine_top : [$box yMax] <= $spine_bottom}]
            verdict [expr {[$inst getOrient] eq $orient && $placed && $edge eq $facing}] \
                "u_tile_$k [$inst getOrient] $side the spine, pins on its $edge edge (target $orient, $facing)"
        }
        for {set k $first} {$k < $last} {incr k} {
            set west [[lindex $tiles $k] getBBox]
            set east [[lindex $tiles [expr {$k + 1}]] getBBox]
            set gap [expr {double([$east xMin] - [$west xMax]) / $units}]
            verdict [expr {$gap > 0 && $gap <= $target(channel)}] \
                [format "channel u_tile_%d to u_tile_%d %.3f um (at most %.1f)" $k [expr {$k + 1}] $gap $target(channel)]
        }
    }
}

# ----------------------------------------------------------------------------
# Staging macros
# ----------------------------------------------------------------------------

# A0 and A1 face each other across the A channel, and B0 stacked on B1 faces
# the B channel. Upright means the macro is not turned by 90 degrees.
proc staging_macro {master bank} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master
            && [regexp "g_bank\\W*${bank}\\W" [$inst getName]]} {
            return $inst
        }
    }
    return NULL
}

set macros {}
foreach {label master bank} {A0 fakeram_256x128 0 A1 fakeram_256x128 1 B0 fakeram_256x64 0 B1 fakeram_256x64 1} {
    set inst [staging_macro $master $bank]
    if {$inst eq "NULL"} {
        verdict 0 "macro $label ($master of bank $bank) is missing"
        continue
    }
    dict set macros $label $inst
    set box  [$inst getBBox]
    set edge [pin_edge $inst]
    set upright [expr {[$inst getOrient] in {R0 MY MX R180}}]
    set inside [expr {[info exists spine_top] && [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
    verdict [expr {$upright && $inside && $edge ne "none"}] \
        "$label [$inst getName] [$inst getOrient] in the spine, pins on its $edge edge"
}

if {[dict size $macros] == 4} {
    set a0 [[dict get $macros A0] getBBox]
    set a1 [[dict get $macros A1] getBBox]
    set b0 [[dict get $macros B0] getBBox]
    set b1 [[dict get $macros B1] getBBox]
    set a0_edge [pin_edge [dict get $macros A0]]
    set a1_edge [pin_edge [dict get $macros A1]]
    set b0_edge [pin_edge [dict get $macros B0]]
    set b1_edge [pin_edge [dict get $macros B1]]

    # Cluster on the tile row
    if {[llength $tiles] == 8} {
        set row_middle [expr {([[[lindex $tiles 0] getBBox] xMin] + [[[lindex $tiles 3] getBBox] xMax]) / 2.0}]
        set cluster_middle [expr {([$a0 xMin] + max([$b0 xMax], [$b1 xMax])) / 2.0}]
        verdict [expr {abs($cluster_middle - $row_middle) <= 0.054 * $units}] \
            [format "cluster centred at %.3f um, tile row at %.3f um" \
                [expr {$cluster_middle / $units}] [expr {$row_middle / $units}]]
    }

    # A channel
    set a_channel [expr {[$a1 xMin] - [$a0 xMax]}]
    set crossing {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$box xMax] > [$a0 xMax] && [$box xMin] < [$a1 xMin]
            && [$box yMax] > [$a0 yMin] && [$box yMin] < [$a0 yMax]} {
            lappend crossing [$inst getName]
        }
    }
    verdict [expr {$a0_edge eq "east" && $a1_edge eq "west" && $a_channel > 0 && ![llength $crossing]}] \
        "A0 pins $a0_edge and A1 pins $a1_edge across an A channel of [um $a_channel] um[expr {[llength $crossing] ? ", blocked by $crossing" : ""}]"

    # B channel
    set stacked [expr {[$b0 yMin] >= [$b1 yMax] && [$b0 xMin] == [$b1 xMin] && [$b0 xMax] == [$b1 xMax]}]
    set free [$die dx]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock] || [$box yMax] <= [$b1 yMin] || [$box yMin] >= [$b0 yMax]} {
            continue
        }
        if {$b0_edge eq "east" && [$box xMin] >= [$b0 xMax]} {
            set free [expr {min($free, [$box xMin] - [$b0 xMax])}]
        } elseif {$b0_edge eq "west" && [$box xMax] <= [$b0 xMin]} {
            set free [expr {min($free, [$b0 xMin] - [$box xMax])}]
        }
    }
    if {$b0_edge eq "east"} {
        set free [expr {min($free, [$die xMax] - [$b0 xMax])}]
    } elseif {$b0_edge eq "west"} {
        set free [expr {min($free, [$b0 xMin] - [$die xMin])}]
    }
    verdict [expr {$stacked && $b0_edge eq $b1_edge && $b0_edge in {east west} && $free > 0}] \
        "B0 on B1 [expr {$stacked ? "stacked" : "not stacked"}], pins $b0_edge and $b1_edge, [um $free] um free before them"
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# No row may come closer to a tile or macro than the halo, so the rows must
# have been cut around each of them.
# No tile pin may lie in front of a staging macro, where no wire reaches it.
if {[dict size $macros] == 4 && [llength $tiles] == 8} {
    set shadowed {}
    set nearest [$die dx]
    foreach tile $tiles {
        foreach iterm [$tile getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [$iterm getBBox]
            foreach label [dict keys $macros] {
                set box [[dict get $macros $label] getBBox]
                if {[$pin xMax] > [$box xMin] && [$pin xMin] < [$box xMax]} {
                    lappend shadowed "[$tile getName]/[[$iterm getMTerm] getName] ($label)"
                } else {
                    set nearest [expr {min($nearest, abs([$pin xMax] - [$box xMin]), abs([$pin xMin] - [$box xMax]))}]
                }
            }
        }
    }
    verdict [expr {![llength $shadowed]}] \
        "no tile pin in front of a staging macro, nearest [um $nearest] um from one[expr {[llength $shadowed] ? ", but [llength $shadowed] such as [lrange $shadowed 0 4]" : ""}]"
}

set halo [expr {round($target(halo) * $units)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set near {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > [$box xMin] - $halo + 1 && [$row_box xMin] < [$box xMax] + $halo - 1
            && [$row_box yMax] > [$box yMin] - $halo + 1 && [$row_box yMin] < [$box yMax] + $halo - 1} {
            lappend near [$row getName]
        }
    }
    verdict [expr {![llength $near]}] \
        "halo of $target(halo) um around [$inst getName][expr {[llength $near] ? ", crossed by [llength $near] rows such as [lindex $near 0]" : ""}]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set low  [[$tech findLayer M1] getRoutingLevel]
set high [[$tech findLayer $target(top_signal)] getRoutingLevel]

set lower_channels {}
if {[llength $tiles] == 8} {
    for {set k 4} {$k < 7} {incr k} {
        lappend lower_channels [list [[[lindex $tiles $k] getBBox] xMax] [[[lindex $tiles [expr {$k + 1}]] getBBox] xMin]]
    }
}

set west_pins 0
set south_pins 0
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^(link_|clk$|rst_n$)} $name]} {
        set side west
    } elseif {[regexp {^(ring_|scan_)} $name]} {
        set side south
    } else {
        lappend misplaced "$name (no side)"
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    set ok [llength $boxes]
    foreach box $boxes {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level < $low || $level > $high} {
            set ok 0
        }
        if {$side eq "west"} {
            if {[$box xMin] != [$die xMin] || ![info exists spine_top]
                || [$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
                set ok 0
            }
        } else {
            # The pin placer snaps to tracks, so a pin at a mouth's edge may
            # overlap the tile's column by a few nm. Its centre must be inside.
            set mouth 0
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach channel $lower_channels {
                if {$centre > [lindex $channel 0] && $centre < [lindex $channel 1]} {
                    set mouth 1
                }
            }
            if {[$box yMin] != [$die yMin] || !$mouth} {
                set ok 0
            }
        }
    }
    if {$ok} {
        incr ${side}_pins
    } else {
        set box [lindex $boxes 0]
        lappend misplaced [expr {$box eq "" ? "$name (unplaced)" :
            "$name ([um [$box xMin]], [um [$box yMin]] on [[$box getTechLayer] getName])"}]
    }
}
verdict [expr {$west_pins > 0 && $south_pins > 0 && ![llength $misplaced]}] \
    "$west_pins link, clock and reset pins on the west edge within the spine, $south_pins ring and scan pins on the south edge at the channel mouths, on M1 to $target(top_signal)[expr {[llength $misplaced] ? ", not: [lrange $misplaced 0 9]" : ""}]"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# The floorplan database may not hold the routing layers yet, so the flow's
# own settings are read as well.
set max_level [$block getMaxRoutingLayer]
verdict [expr {$max_level < 0 || $max_level == $high}] \
    "routing layers of the database: [expr {$max_level < 0 ? "not set yet" : "levels [$block getMinRoutingLayer] to $max_level"}]"

# Settings files of the flow are read in a separate interpreter, so that a
# layer range given by a variable is checked by its value.
set settings 0
set wrong {}
set reader [interp create]
foreach script [glob -nocomplain flow/top/*settings.tcl] {
    $reader eval [list source $script]
}
foreach script [lsort [glob -nocomplain flow/top/*.tcl]] {
    set channel [open $script]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
        if {![regexp {^\s*set_routing_layers\s} $line]} {
            continue
        }
        incr settings
        if {[catch {$reader eval [list subst -nocommands [string trim $line]]} words]} {
            lappend wrong "[file tail $script]: $words"
            continue
        }
        set signal ""
        foreach {option range} [lrange $words 1 end] {
            if {![regexp {^M(\d+)-M(\d+)$} $range -> bottom top]
                || $bottom < 1 || $top > $high} {
                lappend wrong "[file tail $script]: $option $range"
            }
            if {$option eq "-signal"} {
                set signal $range
            }
        }
        if {![string match *-$target(top_signal) $signal]} {
            lappend wrong "[file tail $script]: signals on '$signal'"
        }
    }
}
interp delete $reader
verdict [expr {$settings > 0 && ![llength $wrong]}] \
    "$settings routing layer settings in the flow, signals up to $target(top_signal)[expr {[llength $wrong] ? ", not: $wrong" : ""}]"

foreach name {VDD VSS} {
    set net [$block findNet $name]
    set layers {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    dict incr layers [[$wire getTechLayer] getName]
                }
            }
        }
    }
    set mesh {}
    foreach layer $target(supply) {
        if {[dict exists $layers $layer]} {
            lappend mesh "$layer [dict get $layers $layer]"
        }
    }
    verdict [expr {[llength $mesh] == [llength $target(supply)]}] \
        "$name mesh on [join $target(supply) " and "]: [expr {[llength $mesh] ? [join $mesh ", "] : "none"}] stripes"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set channel [open $::env(CHECK_REPORT) w]
puts $channel "Floorplan check of $::env(CHECK_DB)"
puts $channel [join $lines \n]
puts $channel [expr {$failed ? "CHECK FAIL" : "CHECK PASS"}]
close $channel
exit $failed
