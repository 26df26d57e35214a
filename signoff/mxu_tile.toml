# ============================================================================
# mxu_tile.toml
# Sign-off configuration of the tile
# ============================================================================

include = "signoff/mxu_tile.limits.toml"
design = "designs/mxu_tile.json"

[files]
synth = "build/synth/mxu_tile/mxu_tile.v"
def = "build/tile/12_final.def"
gds = "build/tile/mxu_tile.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/mxu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The cycle between a top register and a tile register is split at the
# tile's pins: 550 ps outside, 363 ps inside after the setup uncertainty.
[[timing.port]]
name = "*"
input_ns = [0.03, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis, so functional mode is compared with scan_en low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = ["sw_index[3]", "sr_index[3]"]
reason = "bit 3 of a slice index selects a row pair in another tile or no column at all, so no logic of the tile reads it"
