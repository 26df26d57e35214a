# ============================================================================
# pins.tcl
# Signal pins along the tile's north edge
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set units [$block getDbUnitsPerMicron]

# Ports in group order, each bus by bit.
set ordered {}
foreach {group ports} $tile(pin_groups) {
    foreach port $ports {
        set bits {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            regexp {^(.*)\[\d+\]$} $name -> name
            if {$name eq $port} {
                lappend bits [$bterm getName]
            }
        }
        if {![llength $bits]} {
            error "pins: no port $port"
        }
        lappend ordered {*}[lsort -dictionary $bits]
    }
}

# Each chain runs in its own quarter of the tile, from scan_in[k] at the
# quarter's west end down and back up to scan_out[k] at its east end. At the
# top, scan_out[k] then sits next to scan_in[k+1], which it feeds.
set chains $tile(scan_chains)
set count  [llength $ordered]
set placed {}
for {set k 0} {$k < $chains} {incr k} {
    set first [expr {round(double($k) * $count / $chains)}]
    set last  [expr {round(double($k + 1) * $count / $chains) - 1}]
    lappend placed "$tile(scan_in)\[$k\]" {*}[lrange $ordered $first $last] "$tile(scan_out)\[$k\]"
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] eq "SIGNAL" && $name ni $placed} {
        error "pins: port $name is in no group"
    }
}

# Spread evenly over the pin span of the edge, on the pin layer's tracks.
set layer  [[ord::get_db_tech] findLayer $tile(pin_layer)]
set tracks [[$block findTrackGrid $layer] getGridX]
lassign $tile(pin_span) span_west span_east
set top    [expr {double([$die yMax]) / $units}]
set pitch  [expr {($span_east - $span_west) / [llength $placed]}]

set index 0
set previous -1
foreach name $placed {
    set x [expr {round(($span_west + ($index + 0.5) * $pitch) * $units)}]
    set track [lsearch -sorted -integer -bisect $tracks $x]
    if {$track <= $previous} {
        set track [expr {$previous + 1}]
    }
    set previous $track
    place_pin -pin_name $name -layer $tile(pin_layer) \
        -location [list [expr {double([lindex $tracks $track]) / $units}] $top] \
        -force_to_die_boundary
    incr index
}
