# ============================================================================
# check_tile_floorplan.tcl
# Holds the placed tile to its floorplan and scan targets
# ============================================================================

# Targets of the specification: 54% starting utilization, a 3:2 outline,
# every signal pin on the north edge, supply pins on M6 alone, signals on
# M1 to M6, four scan chains from scan_in[k] to scan_out[k], none ending on
# a synchronizer's first stage. The east end of the north edge holds no pin
# over its last 34 um, which the staging macros face at the top.
set target(utilization) 0.54
set target(pin_free)    34.0
set target(aspect)      1.5
set target(layers)      {M1 M6}
set target(chains)      4

source flow/tile/settings.tcl
read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set tech   [ord::get_db_tech]
set die    [$block getDieArea]
set core   [$block getCoreArea]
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

# ----------------------------------------------------------------------------
# Settings of the flow
# ----------------------------------------------------------------------------

verdict [expr {$tile(utilization) == $target(utilization)}] "flow utilization setting $tile(utilization)"
verdict [expr {$tile(aspect) == $target(aspect)}] "flow aspect setting $tile(aspect)"
verdict [expr {$tile(signal_layers) eq [join $target(layers) -]}] "flow routing layers $tile(signal_layers)"
verdict [expr {$tile(scan_chains) == $target(chains)}] "flow scan chains $tile(scan_chains)"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set width  [expr {double([$core dx]) / $units}]
set height [expr {double([$core dy]) / $units}]
# The width is snapped to whole sites of 0.054 um.
set site   0.054
verdict [expr {abs($width - $target(aspect) * $height) <= $site / 2 + 1e-6}] \
    [format "outline %.3f x %.3f um, width over height %.4f" $width $height [expr {$width / $height}]]

set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$property eq "NULL"} {
    verdict 0 "starting utilization: the floorplan recorded no synthesized cell area"
} else {
    set start [expr {[$property getValue] / ($width * $height)}]
    verdict [expr {abs($start - $target(utilization)) <= 0.005}] \
        [format "starting utilization %.2f %% of the core" [expr {100 * $start}]]
}

# Utilization of the layout as it stands: cells and taps over the core,
# fillers left out. A fifth of the core stays free for later repair and
# ECO cells.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set placed [expr {$used / ($width * $height)}]
verdict [expr {$placed > 0 && $placed < 0.80}] \
    [format "placed utilization %.2f %% of the core, below 80 %%" [expr {100 * $placed}]]

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

set low  [[$tech findLayer [lindex $target(layers) 0]] getRoutingLevel]
set high [[$tech findLayer [lindex $target(layers) 1]] getRoutingLevel]

set off_edge {}
set in_free {}
set free_west [expr {[$die xMax] - round($target(pin_free) * $units)}]
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    incr pins
    set on_north 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getRoutingLevel]
            if {[$box yMax] == [$die yMax] && $layer >= $low && $layer <= $high} {
                set on_north 1
            }
            if {[$box xMax] > $free_west} {
                lappend in_free [$bterm getName]
            }
        }
    }
    if {!$on_north} {
        lappend off_edge [$bterm getName]
    }
}
verdict [expr {$pins > 0 && ![llength $off_edge]}] \
    "$pins signal pins on the north edge on M1 to M6[expr {[llength $off_edge] ? ", not: [lrange $off_edge 0 9]" : ""}]"
verdict [expr {$pins > 0 && ![llength $in_free]}] \
    [format "no signal pin on the east %.1f um of the north edge%s" $target(pin_free) \
        [expr {[llength $in_free] ? ", but [llength $in_free] such as [lrange $in_free 0 4]" : ""}]]

foreach net {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr layers [[$box getTechLayer] getName]
            }
        }
    }
    verdict [expr {[dict keys $layers] eq $tile(supply_pin_layer)}] \
        "supply pins of $net on [expr {[dict size $layers] ? [dict keys $layers] : "no layer"}]"
}

verdict [expr {[$block getMinRoutingLayer] >= $low && [$block getMaxRoutingLayer] == $high}] \
    "routing layers of the database: levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

# Scan inputs that a net reaches, through buffers and inverters that repair
# may have put in, and whether it reaches the given output port.
proc scan_loads {net port} {
    set flops {}
    set reaches 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} {
            set reaches 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    list $flops $reaches
}

set chained 0
for {set k 0} {$k < $target(chains)} {incr k} {
    set in_port  [$block findBTerm "scan_in\[$k\]"]
    set out_port [$block findBTerm "scan_out\[$k\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        verdict 0 "chain $k: no port scan_in\[$k\] or scan_out\[$k\]"
        continue
    }
    set net    [$in_port getNet]
    set length 0
    set last   ""
    set fault  ""
    set seen   {}
    while {1} {
        if {$net eq "NULL"} {
            set fault "an open scan net after [expr {$last eq "" ? "scan_in" : $last}]"
            break
        }
        lassign [scan_loads $net "scan_out\[$k\]"] next reaches_out
        if {$reaches_out && ![llength $next]} {
            break
        }
        if {[llength $next] != 1} {
            set fault "[llength $next] scan inputs on net [$net getName]"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $seen [$flop getName]]} {
            set fault "a loop at [$flop getName]"
            break
        }
        dict set seen [$flop getName] 1
        incr length
        set last [$flop getName]
        set net [[$flop findITerm QN] getNet]
    }
    if {$fault eq "" && $length == 0} {
        set fault "no flops"
    }
    if {$fault eq ""} {
        foreach pattern $tile(sync_first) {
            if {[string match $pattern $last]} {
                set fault "it ends on the synchronizer stage $last"
            }
        }
    }
    incr chained $length
    verdict [expr {$fault eq ""}] \
        "chain $k: scan_in\[$k\] to scan_out\[$k\] through $length flops[expr {$fault ne "" ? ", broken: $fault" : ""}]"
}
verdict [expr {$scan_flops > 0 && $chained == $scan_flops}] "$chained of $scan_flops scan flops in the chains"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set report [file join [file dirname $::env(CHECK_DB)] reports check_floorplan.txt]
set channel [open $report w]
puts $channel "Floorplan and scan check of $::env(CHECK_DB)"
puts $channel [join $lines \n]
puts $channel [expr {$failed ? "CHECK FAIL" : "CHECK PASS"}]
close $channel
exit $failed
