# ============================================================================
# check_handoff_sdc.tcl
# A hand-off mode constraint file read back against sign-off
# ============================================================================

# The file is read as an integrator would: netlist, parasitics and the
# constraints alone, without the SDC helper. The worst setup and hold slack
# and the clock arrival at each reference register must agree with the
# sign-off run of the same mode and corner.

set tolerance [expr {$::env(CHECK_TOLERANCE_PS) / 1000.0}]
set failures {}
proc fail {message} {
    lappend ::failures $message
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_LEVEL)
read_spef $::env(CHECK_SPEF)
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
    error "the SDC helper is loaded before the constraints"
}
read_sdc $::env(CHECK_SDC)
if {[info commands at_mean_arrival] ne ""} {
    fail "the constraints load the SDC helper"
}

# ----------------------------------------------------------------------------
# Sign-off figures, in ns
# ----------------------------------------------------------------------------

set facts [open $::env(CHECK_FACTS)]
array set signoff {}
array set reference {}
while {[gets $facts line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        worst {
            set signoff([lindex $fields 1]) [lindex $fields 2]
        }
        reference {
            set reference([lindex $fields 1]) [lindex $fields 3]
        }
    }
}
close $facts
foreach side {max min} {
    if {![info exists signoff($side)]} {
        error "no worst $side slack in $::env(CHECK_FACTS)"
    }
}

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------

set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-12s %s" constraints [file tail $::env(CHECK_SDC)]]
puts $report [format "%-12s %s" facts $::env(CHECK_FACTS)]
puts $report [format "%-12s %.1f ps" tolerance [expr {$tolerance * 1000}]]
foreach side {max min} {
    set slack [expr {[sta::time_ui_sta [worst_slack -$side]] * 1e9}]
    set gap [expr {$slack - $signoff($side)}]
    puts $report [format "worst %-6s read back %8.4f ns  sign-off %8.4f ns  difference %+.1f ps" \
        $side $slack $signoff($side) [expr {$gap * 1000}]]
    if {abs($gap) > $tolerance} {
        fail "worst $side slack $slack ns against $signoff($side) ns at sign-off"
    }
}

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------

set source [open $::env(CHECK_SDC)]
set text [read $source]
close $source
set named [regexp -all -inline {\[list -clock (\w+) -reference_pin \[get_pins \{([^\}]+)\}\]\]} $text]
if {![llength $named]} {
    fail "no reference register in the constraints"
}
foreach {- clock name} $named {
    if {![info exists reference($clock)]} {
        fail "sign-off names no reference register of $clock"
        continue
    }
    set pin [get_pins -quiet "{$name}"]
    if {[llength $pin] != 1} {
        fail "reference register $name not found"
        continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        fail "no rising arrival of $clock at $name: $text"
        continue
    }
    set rise [expr {[sta::time_ui_sta [lindex [[sta::find_clock $clock] waveform] 0]] * 1e9}]
    set arrival [expr {[sta::time_ui_sta [expr {($early + $late) / 2}]] * 1e9 - $rise}]
    set gap [expr {$arrival - $reference($clock)}]
    puts $report [format "reference %-9s %s  arrival %.4f ns  sign-off %.4f ns  difference %+.1f ps" \
        $clock $name $arrival $reference($clock) [expr {$gap * 1000}]]
    if {abs($gap) > $tolerance} {
        fail "$clock arrives at $name at $arrival ns against $reference($clock) ns at sign-off's reference"
    }
}

foreach failure $failures {
    puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "CHECK FAIL" : "CHECK PASS"}]
close $report
exit [expr {[llength $failures] ? 1 : 0}]
