# ============================================================================
# 4_scan_stitch.tcl
# Top scan chains by clock domain and location
# ============================================================================

source flow/common/open_stage.tcl
source flow/common/report_stage.tcl
source flow/common/scan_stitch.tcl
source flow/top/scan_enable.tcl
source flow/top/zones.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set strip [expr {round(2.7 * $units)}]

# Clock port that reaches a flop, through clock gates and buffers.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------

set compute {}
set ring {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    switch [clock_port [$inst findITerm CLK]] {
        clk      { lappend compute $inst }
        ring_clk { lappend ring $inst }
        default  { error "scan stitch: [$inst getName] has no clock port" }
    }
}
puts "scan stitch: [llength $compute] clk flops, [llength $ring] ring_clk flops"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A chain must not end on a synchronizer's first stage, so such a flop is
# moved back from the end.
proc chain_end_fixed {chain} {
    set end [expr {[llength $chain] - 1}]
    for {set i $end} {$i > 0} {incr i -1} {
        if {![string match *meta* [[lindex $chain $i] getName]]} {
            break
        }
    }
    if {$i == $end} {
        return $chain
    }
    set last [lindex $chain $i]
    return [concat [lreplace $chain $i $i] [list $last]]
}

# Wires the flops in series from START_NET and drives the scan output port
# from the last of them.
proc chain_wire {block start_net flops port_name} {
    set previous $start_net
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [scan_net_of $block [$flop findITerm QN] "[$flop getName]_scan"]
    }

    # The net that kept the port's name is renamed, since a netlist writer
    # would otherwise join it to the port again.
    set port [$block findBTerm $port_name]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL" && [$old getName] eq $port_name} {
        $old rename "[string map {[ _ ] {}} $port_name]_head"
    }
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $tie
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
    $port connect $previous
    puts "scan stitch: $port_name holds [llength $flops] top flops, last [[lindex $flops end] getName]"
}

# ----------------------------------------------------------------------------
# Chains 0 to 13
# ----------------------------------------------------------------------------

# Each chain already runs through two tile chains, and the top's clk flops go
# between the tile's last scan output and the chain's port. The flops are cut
# into bands by x, and the bands go to the chains in the order of their
# tiles' scan outputs along x. A chain runs up the west half of its band and
# down the east half, so that it ends near its port on the south edge.
set starts {}
for {set k 0} {$k < 14} {incr k} {
    set net [[$block findBTerm "scan_out\[$k\]"] getNet]
    set x 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set x [lindex [$iterm getAvgXY] 1]
        }
    }
    lappend starts [list $x $k $net]
}
set starts [lsort -integer -index 0 $starts]

set keyed [lmap flop $compute { list [lindex [scan_centre $flop] 0] $flop }]
set compute [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
set count [llength $compute]

for {set band 0} {$band < 14} {incr band} {
    lassign [lindex $starts $band] x k net
    set flops [lrange $compute [expr {$band * $count / 14}] [expr {($band + 1) * $count / 14 - 1}]]
    set half [expr {[llength $flops] / 2}]
    set chain [concat \
        [scan_serpentine [lrange $flops 0 [expr {$half - 1}]] $strip 0] \
        [scan_serpentine [lrange $flops $half end] $strip 1]]
    chain_wire $block $net [chain_end_fixed $chain] "scan_out\[$k\]"
}

# ----------------------------------------------------------------------------
# Chain 15
# ----------------------------------------------------------------------------

# The ring_clk flops form chain 15 alone, so no chain crosses between clocks.
set half [expr {[llength $ring] / 2}]
set chain [concat \
    [scan_serpentine [lrange $ring 0 [expr {$half - 1}]] $strip 0] \
    [scan_serpentine [lrange $ring $half end] $strip 1]]
set start [scan_net_of $block [$block findBTerm "scan_in\[15\]"] "scan_in\[15\]"]
chain_wire $block $start [chain_end_fixed $chain] "scan_out\[15\]"

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Each tile's scan_en pin loads 17.5 fF and allows 281 ps of slew at SS.
# Clustered with other loads, two tiles 100 um apart shared one leaf and
# reached 307 ps, so every tile pin gets a buffer of its own beside it.
set tile_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set enable_net  [[$block findBTerm scan_en] getNet]
set tile_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mxu_tile"} {
        continue
    }
    set pin [$inst findITerm scan_en]
    set net [odb::dbNet_create $block "[$inst getName]_scan_en"]
    set buffer [odb::dbInst_create $block $tile_buffer "[$inst getName]_scan_en_buffer"]
    $pin disconnect
    $pin connect $net
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $net
    lassign [$pin getAvgXY] found x y
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend tile_buffers $buffer
}
puts "scan stitch: [llength $tile_buffers] tile scan enable buffers"

# The tree is cut at both ends of the macro cluster.
set cuts {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend cuts [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
}
top_scan_enable_tree scan_en BUFx4_ASAP7_75t_R 16 \
    [list [tcl::mathfunc::min {*}$cuts] [tcl::mathfunc::max {*}$cuts]]
foreach buffer $tile_buffers {
    set_dont_touch [$buffer getName]
}
zone_join_buffers
zone_split_nets BUFx4_ASAP7_75t_R
global_connect

write_db $layout_dir/$stage.odb
report_stage $layout_dir $stage
