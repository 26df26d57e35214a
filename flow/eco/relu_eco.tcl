# ============================================================================
# relu_eco.tcl
# ReLU registers and gates added to the routed top
# ============================================================================

set ::clock_tree_built 1
source flow/top/route_settings.tcl
source flow/top/open_corners.tcl
source flow/top/report_corners.tcl
source flow/eco/relu_netlist.tcl

set block $eco(block)
set units [$block getDbUnitsPerMicron]
set_routing_layers -signal $top(signal_layers) -clock $top(clock_layers)

# The router follows every edit from here on and routes again only the nets
# that the edits touch.
global_route -start_incremental

# Every register of the top has only an inverted output (QN), so each value
# below is taken from the QN net, or from a buffered copy of it, in the
# polarity that the gate needs; an inverter is added only where no copy of
# that polarity exists.
proc value_net {register polarity near name} {
    set net [eco_register_net $register $polarity $near]
    if {$net ne ""} {
        return $net
    }
    set opposite [eco_register_net $register [expr {$polarity eq "true" ? "inverted" : "true"}] $near]
    eco_gate INVx1_ASAP7_75t_R $name $near [list A $opposite]
}

# Brackets in the pattern stand for themselves, as in the names, which the
# database keeps with each bracket escaped.
proc mean_of {pattern} {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set insts {}
    foreach inst [eco_logic_cells] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend insts $inst
        }
    }
    if {[llength $insts] == 0} {
        error "ECO: nothing matches $pattern"
    }
    eco_mean_place $insts
}

# 2:1 select of like polarities: select ? one : zero
proc select {name place select_true select_inverted one zero} {
    eco_gate AO22x1_ASAP7_75t_R $name $place [list A1 $select_true A2 $one B1 $select_inverted B2 $zero]
}

# ============================================================================
# Ring side
# ============================================================================

set ring_place [mean_of {u_ring_node.g_working*offset*}]

# ----------------------------------------------------------------------------
# Working table: relu beside each channel's shift and zero point
# ----------------------------------------------------------------------------

# The write data is bit 13 of the input flit, cleared while the ring is in
# reset, as for the other bits of the field.
set ring_reset [value_net {u_ring_rst_sync.rst_sync_n$_DFF_P_} inverted $ring_place relu_eco_ring_reset]
set data_13_n  [eco_pin_net {u_ring_node.in_data_q[13]$_DFF_P_} QN]
set write_data [eco_gate NOR2x1_ASAP7_75t_R relu_eco_write_data $ring_place \
    [list A $ring_reset B $data_13_n]]

for {set channel 0} {$channel < 8} {incr channel} {
    set place [mean_of [format {u_ring_node.g_working[%d].offset*} $channel]]
    set gate  [format {u_ring_node.g_working\[%d\].u_gate_offset.u_icg} $channel]
    set working_n($channel) [eco_flop [format {u_ring_node.g_working[%d].relu$_DFF_P_} $channel] $place \
        [eco_clock_leaf $gate $place] $write_data]
}

# ----------------------------------------------------------------------------
# Held source
# ----------------------------------------------------------------------------

for {set channel 0} {$channel < 8} {incr channel} {
    set place [mean_of [format {u_ring_node.source_table[%d]$_DFF_P_} [expr {29 * $channel + 8}]]]
    set data [eco_gate INVx1_ASAP7_75t_R relu_eco_source_data_$channel $place [list A $working_n($channel)]]
    set source_n($channel) [eco_flop [format {u_ring_node.source_relu[%d]$_DFF_P_} $channel] $place \
        [eco_clock_leaf {u_ring_node.u_gate_source.u_icg} $place] $data]
}

# ----------------------------------------------------------------------------
# Read-back in bit 13
# ----------------------------------------------------------------------------

# A read of field 1 by this node returns the channel's relu in bit 13,
# which a read of release 1.1 leaves at 0, so the bit is ORed into the
# output flit register's data.
set read_place [eco_centre [eco_instance {u_ring_node.ring_out_data[13]$_DFF_P_}]]
foreach bit {20 21 22 23 24 25 26 27 28 29 30 31} {
    set flit_n($bit) [eco_pin_net [format {u_ring_node.in_data_q[%d]$_DFF_P_} $bit] QN]
}
foreach bit {21 22 23} {
    set flit($bit) [value_net [format {u_ring_node.in_data_q[%d]$_DFF_P_} $bit] true $read_place \
        relu_eco_channel_$bit]
}
set valid_n [eco_pin_net {u_ring_node.in_valid_q$_SDFF_PP0_} QN]

# Channel select on the inverted bits
for {set pair 0} {$pair < 4} {incr pair} {
    set low  [expr {2 * $pair}]
    set high [expr {2 * $pair + 1}]
    set pick_1($pair) [select relu_eco_read_pick_1_$pair $read_place $flit(21) $flit_n(21) \
        $working_n($high) $working_n($low)]
}
for {set pair 0} {$pair < 2} {incr pair} {
    set pick_2($pair) [select relu_eco_read_pick_2_$pair $read_place $flit(22) $flit_n(22) \
        $pick_1([expr {2 * $pair + 1}]) $pick_1([expr {2 * $pair}])]
}
set read_relu_n [select relu_eco_read_relu_n $read_place $flit(23) $flit_n(23) $pick_2(1) $pick_2(0)]

# Node 0, status 0 and op 1 (read) on field 1, with the flit valid
set node_clear [eco_gate AND4x1_ASAP7_75t_R relu_eco_read_node $read_place \
    [list A $flit_n(28) B $flit_n(29) C $flit_n(30) D $flit_n(31)]]
set op_clear [eco_gate AND3x1_ASAP7_75t_R relu_eco_read_op $read_place \
    [list A $flit_n(24) B $flit_n(25) C $flit_n(27)]]
set op_set [eco_gate NOR3x1_ASAP7_75t_R relu_eco_read_field $read_place \
    [list A $flit_n(26) B $flit_n(20) C $valid_n]]
set read_miss [eco_gate NAND3x1_ASAP7_75t_R relu_eco_read_miss $read_place \
    [list A $node_clear B $op_clear C $op_set]]
set read_bit [eco_gate NOR2x1_ASAP7_75t_R relu_eco_read_bit $read_place \
    [list A $read_miss B $read_relu_n]]

set old_data [eco_pin_net {u_ring_node.ring_out_data[13]$_DFF_P_} D]
set new_data [eco_gate OR2x2_ASAP7_75t_R relu_eco_out_data_13 $read_place [list A $old_data B $read_bit]]
eco_reconnect {u_ring_node.ring_out_data[13]$_DFF_P_} D $new_data

# ============================================================================
# Compute side
# ============================================================================

set scaler_place [mean_of {u_scaler.zero_s1*}]
set reset [value_net {u_rst_sync.rst_sync_n$_DFF_P_} inverted $scaler_place relu_eco_reset]

# ----------------------------------------------------------------------------
# Shadow and active tables
# ----------------------------------------------------------------------------

for {set channel 0} {$channel < 8} {incr channel} {
    set place [mean_of [format {u_ring_node.shadow_table[%d]$_DFF_P_} [expr {29 * $channel + 8}]]]
    set data [eco_gate NOR2x1_ASAP7_75t_R relu_eco_shadow_data_$channel $place \
        [list A $reset B $source_n($channel)]]
    set shadow_n($channel) [eco_flop [format {u_ring_node.shadow_relu[%d]$_DFF_P_} $channel] $place \
        [eco_clock_leaf {u_ring_node.u_gate_shadow.u_icg} $place] $data]
}

for {set channel 0} {$channel < 8} {incr channel} {
    set place [mean_of [format {u_scaler.active_table[%d]$_DFF_P_} [expr {29 * $channel + 8}]]]
    set data [eco_gate NOR2x1_ASAP7_75t_R relu_eco_active_data_$channel $place \
        [list A $reset B $shadow_n($channel)]]
    set active_n($channel) [eco_flop [format {u_scaler.active_relu[%d]$_DFF_P_} $channel] $place \
        [eco_clock_leaf {u_scaler.u_gate_table.u_icg} $place] $data]
}

# ----------------------------------------------------------------------------
# Stage 1: the entry of each lane's channel
# ----------------------------------------------------------------------------

# The first group of a readout takes a pending shadow table, and so does
# its relu.
set take_place [mean_of {u_scaler.scale_s1*}]
set take [eco_gate NOR3x1_ASAP7_75t_R relu_eco_take $take_place [list \
    A [eco_pin_net {u_slice_gather.scale_valid$_DFF_P_} QN] \
    B [eco_pin_net {u_slice_gather.scale_first$_DFF_P_} QN] \
    C [eco_pin_net {u_ring_node.shadow_pending$_DFFE_PP_} QN]]]
set take_n [eco_gate INVx1_ASAP7_75t_R relu_eco_take_n $take_place [list A $take]]

for {set channel 0} {$channel < 8} {incr channel} {
    set entry_n($channel) [select relu_eco_entry_n_$channel $take_place $take $take_n \
        $shadow_n($channel) $active_n($channel)]
}

for {set lane 0} {$lane < 4} {incr lane} {
    set place [mean_of [format {u_scaler.zero_s1[%d]$_DFF_P_} [expr {8 * $lane}]]]
    foreach level {0 1 2} {
        set register [format {u_slice_gather.scale_channel[%d]$_DFF_P_} [expr {3 * $lane + $level}]]
        set channel_n($level) [eco_pin_net $register QN]
        set channel_true($level) [value_net $register true $place relu_eco_lane_${lane}_channel_$level]
    }
    for {set pair 0} {$pair < 4} {incr pair} {
        set pick_1($pair) [select relu_eco_lane_${lane}_pick_1_$pair $place $channel_true(0) $channel_n(0) \
            $entry_n([expr {2 * $pair + 1}]) $entry_n([expr {2 * $pair}])]
    }
    for {set pair 0} {$pair < 2} {incr pair} {
        set pick_2($pair) [select relu_eco_lane_${lane}_pick_2_$pair $place $channel_true(1) $channel_n(1) \
            $pick_1([expr {2 * $pair + 1}]) $pick_1([expr {2 * $pair}])]
    }

    # The last select inverts, so the register gets relu itself
    set relu_next [eco_gate AOI22x1_ASAP7_75t_R relu_eco_lane_${lane}_next $place [list \
        A1 $channel_true(2) A2 $pick_2(1) B1 $channel_n(2) B2 $pick_2(0)]]
    set relu_n(1,$lane) [eco_flop [format {u_scaler.relu_s1[%d]$_DFF_P_} $lane] $place \
        [eco_clock_leaf {u_scaler.u_gate_s1.u_icg} $place] $relu_next]
}

# ----------------------------------------------------------------------------
# Stages 2 and 3
# ----------------------------------------------------------------------------

foreach step {2 3} {
    set previous [expr {$step - 1}]
    for {set lane 0} {$lane < 4} {incr lane} {
        set place [mean_of [format {u_scaler.zero_s%d[%d]$_DFF_P_} $step [expr {8 * $lane}]]]
        set data [eco_gate INVx1_ASAP7_75t_R relu_eco_stage_${step}_data_$lane $place \
            [list A $relu_n($previous,$lane)]]
        set relu_n($step,$lane) [eco_flop [format {u_scaler.relu_s%d[%d]$_DFF_P_} $step $lane] $place \
            [eco_clock_leaf [format {u_scaler.u_gate_s%d.u_icg} $step] $place] $data]
    }
}

# ----------------------------------------------------------------------------
# Stage 4: zero point for a negative rounded quotient
# ----------------------------------------------------------------------------

# The product's sign stands for the rounded quotient's, since -1 rounded up
# to 0 gives the zero point either way. For each output bit, out = zero when
# selected, else the saturated sum: (select | sum) & !(select & !zero).
for {set lane 0} {$lane < 4} {incr lane} {
    set place [mean_of [format {u_scaler.out_value[%d]$_DFF_P_} [expr {8 * $lane}]]]
    set sign_n [eco_pin_net [format {u_scaler.sign_s3[%d]$_DFF_P_} $lane] QN]
    set zero_select [eco_gate NOR2x2_ASAP7_75t_R relu_eco_lane_${lane}_select $place \
        [list A $relu_n(3,$lane) B $sign_n]]

    for {set bit 0} {$bit < 8} {incr bit} {
        set index    [expr {8 * $lane + $bit}]
        set register [format {u_scaler.out_value[%d]$_DFF_P_} $index]
        set zero_n   [eco_pin_net [format {u_scaler.zero_s3[%d]$_DFF_P_} $index] QN]
        set sum      [eco_pin_net $register D]
        set keep_zero [eco_gate NAND2x1_ASAP7_75t_R relu_eco_out_${index}_zero $place \
            [list A $zero_select B $zero_n]]
        set value [eco_gate OA21x2_ASAP7_75t_R relu_eco_out_$index $place \
            [list A1 $zero_select A2 $sum B $keep_zero]]
        eco_reconnect $register D $value
    }
}

puts "ECO cells added: [llength $eco(cells)], registers [llength $eco(flops)], nets [llength $eco(nets)]"

# ============================================================================
# Placement
# ============================================================================

# Each gate starts at the mean place of the cells on its nets, leaving out
# the reset and scan enable trees, and registers start beside the registers
# of the same field.
foreach round {1 2 3} {
    foreach inst $eco(cells) {
        if {[lsearch -exact $eco(flops) $inst] >= 0} {
            continue
        }
        set others {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lappend others [$other getInst]
                }
            }
        }
        lassign [eco_mean_place $others] x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    }
}

# Fillers make room around each new cell: those within 1.5 um across and
# two rows up or down of its start are removed, and fill goes back into
# whatever the new cells leave free. Only the new cells move: every other
# cell is locked while they are legalized and gets its own status back.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fillers_removed 0

proc place_new {cells} {
    set block $::eco(block)
    set bin [expr {$::units / 2}]
    set rows $::row_height
    foreach inst $cells {
        lassign [eco_centre $inst] x y
        for {set dx [expr {-3 * $bin}]} {$dx <= 3 * $bin} {incr dx $bin} {
            for {set dy [expr {-2 * $rows}]} {$dy <= 2 * $rows} {incr dy $rows} {
                set room([expr {($x + $dx) / $bin}],[expr {($y + $dy) / $rows}]) 1
            }
        }
        set new_cell($inst) 1
    }
    foreach inst [$block getInsts] {
        if {![string match {FILLER*} [[$inst getMaster] getName]]} {
            continue
        }
        lassign [eco_centre $inst] x y
        if {[info exists room([expr {$x / $bin}],[expr {$y / $rows}])]} {
            odb::dbInst_destroy $inst
            incr ::fillers_removed
        }
    }

    set statuses {}
    foreach inst [$block getInsts] {
        if {[info exists new_cell($inst)]} {
            $inst setPlacementStatus PLACED
        } else {
            lappend statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $statuses {
        $inst setPlacementStatus $status
    }
}

place_new $eco(cells)

# ============================================================================
# Scan
# ============================================================================

# The clock port behind a register, through the tree's buffers and the
# clock gates. Chains 0 to 14 hold only clk registers and chain 15 only
# ring_clk ones, so the clock names the chains that a register may join.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 100} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set previous [$driver getInst]
        set master [[$previous getMaster] getName]
        if {[string match {ICG*} $master]} {
            set net [[$previous findITerm CLK] getNet]
        } elseif {[string match {BUF*} $master] || [string match {INV*} $master]} {
            set net [[$previous findITerm A] getNet]
        } else {
            error "ECO: [$previous getName] ($master) in the clock of [$inst getName]"
        }
    }
    error "ECO: no clock port behind [$inst getName]"
}

# The new registers of one clock go into a chain of that clock, ahead of
# the nearest register there whose scan input comes straight from another
# register, in order of distance from it.
proc stitch {registers pattern clock} {
    set centre [eco_mean_place $registers]
    set best ""
    set best_distance 0
    foreach inst [eco_logic_cells] {
        if {![string match $pattern [$inst getName]] || [lsearch -exact $::eco(flops) $inst] >= 0} {
            continue
        }
        if {![string match {SDFH*} [[$inst getMaster] getName]]} {
            continue
        }
        set driver [eco_net_driver [[$inst findITerm SI] getNet]]
        if {![string match {SDFH*} [[[$driver getInst] getMaster] getName]] || [clock_port $inst] ne $clock} {
            continue
        }
        set distance [eco_distance [eco_centre $inst] $centre]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }

    set order {}
    set left $registers
    set here [eco_centre $best]
    while {[llength $left] > 0} {
        set nearest [lindex $left 0]
        foreach inst $left {
            if {[eco_distance [eco_centre $inst] $here] < [eco_distance [eco_centre $nearest] $here]} {
                set nearest $inst
            }
        }
        lappend order $nearest
        set left [lsearch -all -inline -exact -not $left $nearest]
        set here [eco_centre $nearest]
    }

    set scan_net [[$best findITerm SI] getNet]
    foreach inst $order {
        eco_touch $scan_net
        [$inst findITerm SI] connect $scan_net
        set scan_net [[$inst findITerm QN] getNet]
    }
    eco_reconnect [$best getName] SI $scan_net
    lappend ::scan_successors [$best getName]
    puts "Scan: [llength $order] registers ahead of [$best getName] on a chain of $clock"
}

set scan_successors {}

set ring_registers {}
set compute_registers {}
foreach inst $eco(flops) {
    if {[string match {u_ring_node.g_working*} [$inst getName]] || [string match {u_ring_node.source_relu*} [$inst getName]]} {
        lappend ring_registers $inst
    } else {
        lappend compute_registers $inst
    }
}
set clk_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_chains "scan_in\[$chain\]" "scan_in\[$chain\]"
}
stitch $ring_registers {u_ring_node.g_working*} ring_clk
stitch $compute_registers {u_scaler.*} clk

# ============================================================================
# Hold
# ============================================================================

# The new registers' inputs are held to the routed top's ECO hold target at
# FF, on placement estimates, by buffers in front of each short input.
estimate_parasitics -placement
set hold_pins {}
foreach inst $eco(flops) {
    lappend hold_pins [$inst findITerm D] [$inst findITerm SI]
}
foreach name $scan_successors {
    lappend hold_pins [eco_pin $name SI]
}
set hold_cells {}
foreach round {1 2 3} {
    set added {}
    foreach iterm $hold_pins {
        set pin [get_pins [$iterm getName]]
        set path [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
        if {$path eq "" || [get_property $path slack] >= $top(eco_hold_target)} {
            continue
        }
        set name relu_eco_hold_[llength $hold_cells]
        set place [eco_centre [$iterm getInst]]
        set delayed [eco_gate BUFx2_ASAP7_75t_R $name $place [list A [$iterm getNet]]]
        eco_reconnect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $delayed
        lappend hold_cells [eco_instance $name]
        lappend added [eco_instance $name]
    }
    if {[llength $added] == 0} {
        break
    }
    place_new $added
    estimate_parasitics -placement
}
puts "Hold buffers: [llength $hold_cells]"

# ============================================================================
# Fill and routing
# ============================================================================

filler_placement -prefix RELU_FILL_ $top(fill_cells)
global_connect
check_placement -verbose
write_db $layout_dir/${stage}_placed.odb

# Nets whose pins changed lose their wires and are routed again, with the
# new nets.
foreach net $eco(touched) {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set names [open $layout_dir/reports/rerouted_nets.txt w]
foreach net [concat $eco(touched) $eco(nets)] {
    puts $names [$net getName]
}
close $names
puts "Nets routed again: [llength $eco(touched)] touched and [llength $eco(nets)] new"
global_route -end_incremental

lassign [split $top(signal_layers) -] bottom top_layer
detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer $top_layer \
    -droute_end_iter $top(route_iterations) \
    -output_drc $layout_dir/reports/${stage}_drc.rpt \
    -verbose 1
layout_check_wiring

set report [open $layout_dir/reports/$stage.txt w]
puts $report [format "%-22s %s" stage $stage]
puts $report [format "%-22s %d" cells_added [llength $eco(cells)]]
puts $report [format "%-22s %d" registers_added [llength $eco(flops)]]
puts $report [format "%-22s %d" nets_added [llength $eco(nets)]]
puts $report [format "%-22s %d" nets_touched [llength $eco(touched)]]
puts $report [format "%-22s %d" hold_buffers [llength $hold_cells]]
puts $report [format "%-22s %d" fillers_removed $fillers_removed]
close $report

layout_extract
report_corners $layout_dir $stage
write_db $layout_dir/$stage.odb
