# ============================================================================
# count_crossings.tcl
# Nets across each full-height staging macro
# ============================================================================

# Over a staging macro only M6 runs east-west, so every net with pins on
# both sides of a macro takes one of its M6 tracks. A macro's own pins count
# on the side of the edge that they sit nearest. Nets are grouped by the
# module of their driver, traced back through the buffers that the layout
# added, so that a repaired net keeps its group.
set limit [expr {[info exists ::env(CROSSING_LIMIT)] ? $::env(CROSSING_LIMIT) : 800}]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# A0 and A1 are the 256x128 macros of banks 0 and 1, and B0 stacked on B1
# forms one full-height obstacle.
set spans {}
set b_west {}
set b_east {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "fakeram_256x128"} {
        if {![regexp {g_bank\W*(\d)\W} [$inst getName] -> bank]} {
            error "count_crossings: no bank in [$inst getName]"
        }
        dict set spans A$bank [list [$box xMin] [$box xMax]]
    } elseif {$master eq "fakeram_256x64"} {
        lappend b_west [$box xMin]
        lappend b_east [$box xMax]
    }
}
if {[llength $b_west] != 2 || ![dict exists $spans A0] || ![dict exists $spans A1]} {
    error "count_crossings: expected A0, A1 and two B macros, found [dict keys $spans] and [llength $b_west] B"
}
dict set spans B [list [tcl::mathfunc::min {*}$b_west] [tcl::mathfunc::max {*}$b_east]]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Synthesis and the layout give combinational cells flat names, so a net
# driven by one takes the module of the nearest named register, macro or tile
# that it drives, found breadth first, and failing that of the nearest named
# driver behind it.
proc module_of {iterm} {
    set inst [$iterm getInst]
    set name [string map [list "\\" ""] [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        regsub {\[\d+\]$} [[$iterm getMTerm] getName] "" pin
        return "$name $pin"
    }
    if {[string first . $name] < 0} {
        return ""
    }
    regsub {(\[\d+\])*(\$.*)?$} $name "" name
    regsub {\._\d+_$} $name "" name
    return $name
}

proc search_group {net direction} {
    set seen [dict create [$net getId] 1]
    set frontier [list $net]
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                set wanted [expr {$direction eq "load" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
                if {!$wanted} {
                    continue
                }
                set inst [$iterm getInst]
                set group [module_of $iterm]
                if {$group ne ""} {
                    return [expr {$direction eq "load" ? "to $group" : "from $group"}]
                }
                foreach other [$inst getITerms] {
                    set hop [expr {$direction eq "load" ? [$other isOutputSignal] : [$other isInputSignal]}]
                    set other_net [$other getNet]
                    if {$hop && $other_net ne "NULL" && ![dict exists $seen [$other_net getId]]} {
                        dict set seen [$other_net getId] 1
                        lappend next $other_net
                    }
                }
            }
        }
        set frontier $next
    }
    return ""
}

proc driver_group {net} {
    set name [$net getName]
    if {[$net getSigType] eq "CLOCK"} {
        return clock
    }
    if {[string match scan_en* $name] || [string match scan_enable* $name]} {
        return scan_enable
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return "port [$bterm getName]"
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set group [module_of $iterm]
            if {$group ne ""} {
                return $group
            }
        }
    }
    foreach direction {load driver} {
        set group [search_group $net $direction]
        if {$group ne ""} {
            return $group
        }
    }
    return unnamed
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

proc pin_x {object} {
    if {[$object getObjectType] eq "dbITerm"} {
        lassign [$object getAvgXY] found x y
        if {$found} {
            return $x
        }
    }
    set box [$object getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set counts {}
dict for {macro span} $spans {
    dict set counts $macro {}
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set xs {}
    foreach iterm [$net getITerms] {
        lappend xs [pin_x $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend xs [pin_x $bterm]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set group ""
    dict for {macro span} $spans {
        lassign $span west east
        set middle [expr {($west + $east) / 2}]
        set on_west 0
        set on_east 0
        foreach x $xs {
            if {$x < $middle} {
                set on_west 1
            } else {
                set on_east 1
            }
        }
        if {!($on_west && $on_east)} {
            continue
        }
        if {[tcl::mathfunc::min {*}$xs] >= $west && [tcl::mathfunc::max {*}$xs] <= $east} {
            continue
        }
        if {$group eq ""} {
            set group [driver_group $net]
        }
        dict update counts $macro groups {
            dict incr groups $group
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(CROSSING_REPORT) w]
set failed 0
dict for {macro groups} $counts {
    set total 0
    dict for {group count} $groups {
        incr total $count
    }
    lassign [dict get $spans $macro] west east
    set verdict [expr {$total <= $limit ? "pass" : "FAIL"}]
    if {$total > $limit} {
        set failed 1
    }
    puts $report [format "%-4s %5d nets across x %.3f to %.3f um, limit %d: %s" $macro $total \
        [ord::dbu_to_microns $west] [ord::dbu_to_microns $east] $limit $verdict]
    foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
        puts $report [format "     %5d  %s" $count $group]
    }
}
puts $report [expr {$failed ? "CHECK FAIL" : "CHECK PASS"}]
close $report
exit $failed
