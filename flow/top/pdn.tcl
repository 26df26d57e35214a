# ============================================================================
# pdn.tcl
# Power grid of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid and mesh
# ----------------------------------------------------------------------------

# Rails and M5/M6 straps feed the spine's cells. M7 straps cross the tiles
# and the macros, and M8 and M9 carry the supply across the die. At a 21.6
# um pitch the M8 and M9 straps left a drop of 2.6% around the staging
# macros, where a third of the power is drawn; at 7.2 um each feed point of
# the integration notes still lies on a strap of its supply.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
# The M6 straps also cross the macro cluster, where M6 is the only layer
# that runs east-west, so they stand 10.8 um apart and leave it 96 more
# tracks. Their pairs at 5.4 um lay on the spine's bottom edge beside A0,
# where global routing was one track short.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 7.2  -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 7.2  -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut arrays between M6 and M7, and between M8 and M9, break the
# via spacing rules of the kit, so their pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# The tiles present their supplies as M6 pins, which the M7 straps reach.
define_pdn_grid -name tiles -macro -cells mxu_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Staging macros
# ----------------------------------------------------------------------------

# The macros' supplies are M4 stripes across their width. Each macro draws
# up to 9 mW, and with only the core grid's M5 straps 5.4 um apart over them
# the static drop at the B1 macro was 2.65%. Straps of their own, 1.08 um
# apart, cross every stripe at 15 points.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64} \
    -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
