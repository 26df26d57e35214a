# ============================================================================
# 8_cts.tcl
# Clock tree and post-tree repair of the top
# ============================================================================

set ::clock_tree_built 0
source flow/top/route_settings.tcl
source flow/top/open_corners.tcl
source flow/common/report_stage.tcl
source flow/top/report_corners.tcl
source flow/top/link_region.tcl
source flow/top/zones.tcl

set block [ord::get_db_block]

# Repair leaves out the buffers that guard nets over the tiles against
# their neighbours. No limit asks for them, and at this top they would fill
# the spine.
layout_no_noise_repair

# ----------------------------------------------------------------------------
# Staging macros off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the staging macros on the tiles' macro tree,
# which runs ahead of the registers by the tiles' insertion delay. Their
# clock pins are taken off the clock and hung on the register tree below.
set srams {}
foreach inst [$block getInsts] {
    if {[string match fakeram_* [[$inst getMaster] getName]]} {
        [$inst findITerm clk] disconnect
        lappend srams $inst
    }
}
puts "Staging macros off the clock: [llength $srams]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The tiles' views carry their insertion delay as clock tree paths, so the
# macro tree to their clock pins is balanced against it.
set_routing_layers -signal $top(signal_layers) -clock $top(clock_layers)
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $top(clock_buffers) \
    -root_buf $top(clock_root) \
    -sink_clustering_max_diameter $top(cluster_span) \
    -max_sink_slew $top(clock_sink_slew) \
    -max_skew $top(clock_skew)

# ----------------------------------------------------------------------------
# Staging macros on the register tree
# ----------------------------------------------------------------------------

# Each macro gets a buffer of its own beside its clock pin, driven from the
# net that feeds the nearest tree buffer driving scan flops, so it is
# clocked with the feeder registers at its pins. Hung on the leaf net itself,
# the macro's pin and wire slowed that leaf's registers by 50 ps. Only leaves
# reached from the clk port through buffers alone serve, since a leaf behind
# a clock gate would gate the macro's clock too.
proc ungated {block inst} {
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst $driver
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach sink [$net getITerms] {
        if {[string match SDF* [[[$sink getInst] getMaster] getName]]
            && [[$sink getMTerm] getName] eq "CLK" && [ungated $block $inst]} {
            lappend leaves [list $inst $net]
            break
        }
    }
}
foreach sram $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no ungated clock leaf for [$sram getName]"
    }
    set leaf [lindex $best 0]
    set feed [[$leaf findITerm A] getNet]
    regsub -all {[^A-Za-z0-9]+} [$sram getName] _ name
    set name [string trim $name _]_clock
    set buffer [odb::dbInst_create $block [$leaf getMaster] ${name}_buffer]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "Staging macro %s on %s, beside %s %.1f um away" [$sram getName] \
        [$feed getName] [$leaf getName] [ord::dbu_to_microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Read again, so that the port budgets count from the registers' mean clock
# arrival rather than from the ideal clock.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Further hold margin at the staging macros' pins, in this session only.
set sram_clock_pins [lmap sram $srams { get_pins [$sram getName]/clk }]
set_clock_uncertainty -hold [expr {8 + $top(sram_hold_margin)}] $sram_clock_pins
link_input_hold_margin $top(link_hold_margin)

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -skip_pin_swap -setup_margin $top(setup_margin)
repair_timing -hold -hold_margin $top(hold_margin)
link_region_join
zone_join_buffers
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage $layout_dir $stage 0
report_corners $layout_dir $stage
write_db $layout_dir/$stage.odb
