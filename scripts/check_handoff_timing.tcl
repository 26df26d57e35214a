# ============================================================================
# check_handoff_timing.tcl
# Link port arcs of one corner's view against sign-off
# ============================================================================

set corner $::env(CHECK_CORNER)
set failures {}
proc fail {message} {
    lappend ::failures $message
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
foreach {level view} [list mxu_top $::env(CHECK_VIEW) mxu_tile $::env(CHECK_TILE_VIEW)] {
    read_liberty $view
    if {[get_libs -quiet ${level}_$corner] eq ""} {
        fail "$view: no library ${level}_$corner"
    } elseif {[get_lib_cells -quiet ${level}_$corner/$level] eq ""} {
        fail "$view: no cell $level"
    }
}

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------

# The view is linked as the one cell of a wrapper with the netlist's ports.
set netlist [open $::env(CHECK_NETLIST)]
set text [read $netlist]
close $netlist
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?[^;\s]+\s*;} $text]
set names {}
foreach declaration $declarations {
    lappend names [string trim [lindex [split [string trim $declaration " ;"] " "] end]]
}
if {![llength $names]} {
    error "no port declarations in $::env(CHECK_NETLIST)"
}

file mkdir $::env(CHECK_WORK)
set wrapper $::env(CHECK_WORK)/view_wrapper_$corner.v
set out [open $wrapper w]
puts $out "module view_wrapper ([join $names {, }]);"
foreach declaration $declarations {
    puts $out " [string trim $declaration]"
}
puts $out " mxu_top u_view ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $out "endmodule"
close $out

read_verilog $wrapper
link_design view_wrapper

# ----------------------------------------------------------------------------
# Sign-off figures
# ----------------------------------------------------------------------------

# Slacks of every port and the mean clock arrival at the port registers,
# from the facts of the functional run at this corner, in ns.
set facts [open $::env(CHECK_FACTS)]
set reference ""
array set signoff {}
array set budget {}
set uncertainty(setup) ""
set uncertainty(hold) ""
while {[gets $facts line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        reference {
            if {[lindex $fields 1] eq "clk"} {
                set reference [expr {[lindex $fields 3] * 1000.0}]
            }
        }
        slack {
            lassign $fields - delay type - value endpoint startpoint
            set port [expr {$type in {setup hold} ? $startpoint : $endpoint}]
            set value [expr {$value * 1000.0}]
            if {![info exists signoff($port,$delay)] || $value < $signoff($port,$delay)} {
                set signoff($port,$delay) $value
            }
        }
        sdc {
            set command [lindex $fields 1]
            set port [string map {ports: {}} [lindex $fields end]]
            if {$command eq "set_clock_uncertainty" && [lindex $fields end] eq "clk"} {
                set uncertainty([string range [lindex $fields 2] 1 end]) [expr {[lindex $fields 3] * 1000.0}]
            } elseif {$command in {set_input_delay set_output_delay} && [lsearch $fields clocks:clk] >= 0} {
                set budget($port,[string range [lindex $fields [lsearch -regexp $fields {^-(max|min)$}]] 1 end]) \
                    [expr {[lindex $fields 2] * 1000.0}]
            } elseif {$command eq "set_driving_cell"} {
                set budget($port,driver) [lindex $fields [expr {[lsearch $fields -lib_cell] + 1}]]
            } elseif {$command eq "set_load"} {
                set budget($port,load) [lindex $fields 3]
            }
        }
    }
}
close $facts
if {$reference eq "" || $uncertainty(setup) eq "" || $uncertainty(hold) eq ""} {
    error "$::env(CHECK_FACTS): no clk reference arrival or uncertainty"
}

# ----------------------------------------------------------------------------
# Constraints of the cluster side
# ----------------------------------------------------------------------------

# The cluster's registers see clk at the mean arrival of the unit's port
# registers, which a virtual clock stands for. The view's own clock pin is
# propagated, so that its arcs count from the pin.
set inputs  {link_in_valid link_in_cmd[31] link_in_data[0] link_in_data[255] link_out_credit}
set outputs {link_in_credit link_out_valid link_out_data[0] link_out_data[127] link_out_tag[5]}

create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [get_clocks clk]
create_clock -name cluster_clk -period 941
set_clock_latency $reference [get_clocks cluster_clk]
set_clock_uncertainty -setup $uncertainty(setup) [all_clocks]
set_clock_uncertainty -hold  $uncertainty(hold)  [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Every link port takes the budget, driver and load that sign-off gave it.
set link_ports [lmap port [get_ports link_*] {get_full_name $port}]
foreach port [concat clk $link_ports] {
    if {[info exists budget($port,driver)]} {
        set_driving_cell -lib_cell $budget($port,driver) -pin Y [get_ports $port]
    }
}
foreach port $link_ports {
    set output [expr {[get_property [get_ports $port] direction] eq "output"}]
    set command [expr {$output ? "set_output_delay" : "set_input_delay"}]
    foreach delay {max min} {
        if {![info exists budget($port,$delay)]} {
            fail "$port: no $delay budget in the sign-off facts"
            continue
        }
        $command $budget($port,$delay) -$delay -clock cluster_clk [get_ports $port]
    }
    if {$output} {
        if {![info exists budget($port,load)]} {
            fail "$port: no load in the sign-off facts"
        } else {
            set_load $budget($port,load) [get_ports $port]
        }
    }
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# The views carry no derate, while sign-off derates every cell and net by 5%
# each way. Across a link port three delays move against one another: the
# clock at the reference register, the clock at the port register and the
# path between pin and register. Each is at most about the mean insertion,
# so the figures may differ by 15% of it. 10 ps more covers the table lookup
# and the reference taken at the mean arrival rather than at one register.
set tolerance [expr {0.15 * $reference + 10.0}]

set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-22s %s" corner $corner]
puts $report [format "%-22s %.1f ps" clk_reference $reference]
puts $report [format "%-22s %.1f ps" tolerance $tolerance]
puts $report ""
puts $report "Slacks under the sign-off port budgets, in ps"
puts $report [format "%-20s %-8s %10s %10s %10s" port check view signoff difference]

foreach port [concat $inputs $outputs] {
    foreach delay {max min} {
        set check [expr {$port in $inputs ? ($delay eq "max" ? "setup" : "hold") : ($delay eq "max" ? "c2q_max" : "c2q_min")}]
        set option [expr {$port in $inputs ? "-from" : "-to"}]
        set path [find_timing_paths $option [get_ports $port] -path_delay $delay]
        if {$path eq ""} {
            fail "$port: the view has no $check arc"
            continue
        }
        if {![info exists signoff($port,$delay)]} {
            fail "$port: no $delay slack in the sign-off facts"
            continue
        }
        set view [get_property $path slack]
        set difference [expr {$view - $signoff($port,$delay)}]
        set verdict [expr {abs($difference) <= $tolerance ? "" : "  out of tolerance"}]
        if {$verdict ne ""} {
            fail [format "%s %s: view %.1f ps, sign-off %.1f ps" $port $check $view $signoff($port,$delay)]
        }
        puts $report [format "%-20s %-8s %10.1f %10.1f %10.1f%s" $port $check $view $signoff($port,$delay) $difference $verdict]
    }
}

# Every link port holds an arc in the view exactly where sign-off timed one.
set timed 0
foreach name $link_ports {
    set port [get_ports $name]
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
        set in_view [expr {[find_timing_paths $option $port -path_delay $delay] ne ""}]
        set in_signoff [info exists signoff($name,$delay)]
        if {$in_view != $in_signoff} {
            fail "$name: $delay arc [expr {$in_view ? {in the view only} : {missing from the view}}]"
        }
        incr timed $in_view
    }
}
puts $report ""
puts $report [format "%-22s %d" link_ports [llength $link_ports]]
puts $report [format "%-22s %d" arcs_timed $timed]

foreach failure [lrange $failures 0 39] {
    puts $report "FAIL $failure"
}
if {[llength $failures] > 40} {
    puts $report "FAIL and [expr {[llength $failures] - 40}] more"
}
puts $report [expr {[llength $failures] ? "CHECK FAIL" : "CHECK PASS"}]
close $report
exit [expr {[llength $failures] ? 1 : 0}]
