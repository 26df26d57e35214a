# ============================================================================
# relu_netlist.tcl
# Netlist queries and edits for the ReLU ECO
# ============================================================================

set eco(block)   [ord::get_db_block]
set eco(db)      [ord::get_db]
set eco(cells)   {}
set eco(flops)   {}
set eco(nets)    {}
set eco(touched) {}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc eco_instance {name} {
    set inst [$::eco(block) findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc eco_pin {name pin} {
    set iterm [[eco_instance $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: no pin $pin on $name"
    }
    return $iterm
}

proc eco_pin_net {name pin} {
    set net [[eco_pin $name $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: pin $name/$pin is not connected"
    }
    return $net
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Mean place of a list of instances
proc eco_mean_place {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [eco_centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    set count [llength $insts]
    list [expr {$x / $count}] [expr {$y / $count}]
}

proc eco_is_buffer {master} {
    string match {BUF*} [$master getName]
}

proc eco_is_inverter {master} {
    string match {INV*} [$master getName]
}

# A register's value reaches other cells from its QN pin, through buffers and
# inverters. This returns the net nearest to a place that carries the value
# (true) or its complement (inverted), or an empty string.
proc eco_register_net {register polarity near} {
    set wanted [expr {$polarity eq "inverted"}]
    set queue [list [list [eco_pin_net $register QN] 1]]
    set best ""
    set best_distance 0
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {$inverted == $wanted} {
            set driver [eco_net_driver $net]
            set distance [eco_distance [eco_centre [$driver getInst]] $near]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[eco_is_buffer $master] || [eco_is_inverter $master]} {
                set output [eco_output [$iterm getInst]]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inverted ^ [eco_is_inverter $master]}]]
                }
            }
        }
    }
    return $best
}

proc eco_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "ECO: [$inst getName] has no output"
}

proc eco_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "ECO: net [$net getName] has no driver"
}

# The leaf nets of a gated clock: the clock gate's output net, or the nets
# of the buffers below it, whichever drive register clock pins. The leaf
# nearest to a place is returned.
proc eco_clock_leaf {gate near} {
    set queue [list [eco_pin_net $gate GCLK]]
    set best ""
    set best_distance 0
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[eco_is_buffer [$inst getMaster]]} {
                lappend queue [[eco_output $inst] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            set distance [eco_distance [eco_centre [[eco_net_driver $net] getInst]] $near]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "ECO: no register below $gate"
    }
    return $best
}

# The design's cells without fill and taps, listed once
proc eco_logic_cells {} {
    if {![info exists ::eco(logic)]} {
        set ::eco(logic) {}
        foreach inst [$::eco(block) getInsts] {
            set name [[$inst getMaster] getName]
            if {![string match {FILLER*} $name] && ![string match {TAPCELL*} $name]} {
                lappend ::eco(logic) $inst
            }
        }
    }
    return $::eco(logic)
}

# Scan enable net of the scan flop nearest to a place
proc eco_scan_enable {near} {
    set best ""
    set best_distance 0
    foreach inst [eco_logic_cells] {
        if {![string match {SDFH*} [[$inst getMaster] getName]]} {
            continue
        }
        set distance [eco_distance [eco_centre $inst] $near]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    [$best findITerm SE] getNet
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

proc eco_touch {net} {
    if {[lsearch -exact $::eco(touched) $net] < 0 && [lsearch -exact $::eco(nets) $net] < 0} {
        lappend ::eco(touched) $net
    }
}

proc eco_new_net {name} {
    set net [odb::dbNet_create $::eco(block) $name]
    if {$net eq "NULL"} {
        error "ECO: net $name exists"
    }
    lappend ::eco(nets) $net
    return $net
}

# A new cell at a place, its pins joined to the nets given
proc eco_cell {master name place pins} {
    set cell [$::eco(db) findMaster $master]
    if {$cell eq "NULL"} {
        error "ECO: no cell $master"
    }
    set inst [odb::dbInst_create $::eco(block) $cell [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "ECO: instance $name exists"
    }
    lassign $place x y
    $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "ECO: no pin $pin on $master"
        }
        eco_touch $net
        $iterm connect $net
    }
    lappend ::eco(cells) $inst
    return $inst
}

# A new gate that drives a new net named after it. Verilog allows no net
# and instance of one name, so the net's name ends in _y.
proc eco_gate {master name place pins} {
    set net [eco_new_net ${name}_y]
    eco_cell $master $name $place [concat $pins [list Y $net]]
    return $net
}

# A new scan flop, its scan input joined when the chain is stitched
proc eco_flop {name place clock data} {
    regsub -all {[^A-Za-z0-9]+} [string map {{$_DFF_P_} {}} $name] _ base
    set output [eco_new_net relu_eco_[string trim $base _]_qn]
    set inst [eco_cell SDFHx1_ASAP7_75t_R $name $place \
        [list CLK $clock D $data SE [eco_scan_enable $place] QN $output]]
    lappend ::eco(flops) $inst
    return $output
}

# Moves a pin from its net to another
proc eco_reconnect {name pin net} {
    set iterm [eco_pin $name $pin]
    eco_touch [$iterm getNet]
    $iterm disconnect
    eco_touch $net
    $iterm connect $net
}
