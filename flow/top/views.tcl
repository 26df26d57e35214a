# ============================================================================
# views.tcl
# Abstract and timing view of the top at one corner
# ============================================================================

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

write_timing_model -library_name mxu_top_$corner $views_dir/mxu_top_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The supply mesh ends on M9 straps, which the cluster feeds, so they become
# the pins of VDD and VSS in this session. The database is not written back.
if {$::env(VIEW_LEF) ne ""} {
    set block [ord::get_db_block]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $net $name]
            $bterm setIoType INOUT
            $bterm setSigType [$net getSigType]
        }
        set count 0
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                    continue
                }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
                $bpin setPlacementStatus FIRM
                incr count
            }
        }
        if {$count == 0} {
            error "views: no M9 strap of $name"
        }
        puts "views: $count M9 straps are pins of $name"
    }
    write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $::env(VIEW_LEF)
}
