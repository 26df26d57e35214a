# ============================================================================
# check_placed.tcl
# Constraint, placement and supply checks of a placed level
# ============================================================================

foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set failed 0
set lines  {}

proc verdict {ok text {details {}}} {
    upvar failed failed lines lines
    if {$ok} {
        lappend lines "pass  $text"
    } else {
        lappend lines "FAIL  $text"
        foreach detail [lrange $details 0 19] {
            lappend lines "      $detail"
        }
        if {[llength $details] > 20} {
            lappend lines "      and [expr {[llength $details] - 20}] more"
        }
        set failed 1
    }
}

# Lines of a captured report that the tools print as warnings or errors.
proc faults {text} {
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\[(WARNING|ERROR|CRITICAL)|Warning|Error)} $line]} {
            lappend found [string trim $line]
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A constraint that matches nothing is only a warning of the reader, so its
# output is captured and every warning counts as a fault.
utl::teeStringBegin
set status [catch {read_sdc $::env(CHECK_SDC)} message]
set text [utl::teeStringEnd]
set found [faults $text]
if {$status} {
    lappend found "read_sdc stopped: $message"
}
verdict [expr {![llength $found]}] \
    "constraints $::env(CHECK_SDC) read with [llength $found] warnings or errors" $found

utl::teeStringBegin
check_setup -verbose
set text [utl::teeStringEnd]
set found [faults $text]
set names {}
foreach line [split [string trim $text] \n] {
    if {[string trim $line] ni $found} {
        lappend names [string trim $line]
    }
}
verdict [expr {![llength $found]}] \
    "check_setup: [llength $found] warnings (unconstrained endpoints, unclocked registers, loops)" \
    [concat $found $names]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set placement [file rootname $::env(CHECK_REPORT)]_placement.json
utl::teeStringBegin
set status [catch {check_placement -verbose -report_file_name $placement} message]
set text [utl::teeStringEnd]
set found [faults $text]
verdict [expr {!$status && ![llength $found]}] "check_placement of every cell" $found

# Macros are held to their own rules as well: placed and fixed, inside the
# core, on the manufacturing grid and clear of each other.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set found {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend found "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend found "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend found "$name is off the manufacturing grid at ($x, $y)"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
            && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            lappend found "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
verdict [expr {![llength $found]}] "[llength $macros] macros fixed inside the core, on the grid and apart" $found

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin of every instance must sit on a supply net of its own
# kind, and every supply net must carry the grid's wires.
set found {}
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
        } elseif {[$net getSigType] ne $kind} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName] ($kind) is on [$net getName] ([$net getSigType])"
        }
    }
}
verdict [expr {$pins > 0 && ![llength $found]}] "$pins supply pins of instances on supply nets" $found

set found {}
set supplies 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    incr supplies
    if {![llength [$net getSWires]]} {
        lappend found "[$net getName] has no grid wires"
    }
}
verdict [expr {$supplies >= 2 && ![llength $found]}] "$supplies supply nets with grid wires" $found

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set channel [open $::env(CHECK_REPORT) w]
puts $channel "Placement check of $::env(CHECK_DB) with $::env(CHECK_SDC)"
puts $channel [join $lines \n]
puts $channel [expr {$failed ? "CHECK FAIL" : "CHECK PASS"}]
close $channel
exit $failed
