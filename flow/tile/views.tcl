# ============================================================================
# views.tcl
# Abstract and timing view of the tile at one corner
# ============================================================================

source flow/tile/settings.tcl

# One corner per session: with several loaded, every view would take the
# slow corner's clock-to-output.
set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEW_DIR)
file mkdir $views_dir

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_INPUT)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

write_timing_model -library_name mxu_tile_$corner $views_dir/mxu_tile_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The abstract is written once, in the slow session. Its obstructions reach
# 23 nm past the north and south edges, where the rails and implants of
# the edge rows end. They are clipped to the outline, so that the top's
# wires can reach the pins on the north edge from outside it.
if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

    set die    [[ord::get_db_block] getDieArea]
    set units  [[ord::get_db_block] getDbUnitsPerMicron]
    set width  [expr {double([$die dx]) / $units}]
    set height [expr {double([$die dy]) / $units}]

    set channel [open $::env(VIEW_LEF)]
    set lines [split [read $channel] \n]
    close $channel
    set in_obstruction 0
    set clipped {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
            set line [format "%sRECT  %g %g %g %g ;" $indent \
                [expr {max($x1, 0)}] [expr {max($y1, 0)}] \
                [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
        }
        lappend clipped $line
    }
    set channel [open $::env(VIEW_LEF) w]
    puts -nonewline $channel [join $clipped \n]
    close $channel
}
