# ============================================================================
# mxu_top.toml
# Sign-off configuration of the top
# ============================================================================

include = "signoff/mxu_top.limits.toml"
design = "designs/mxu_top.json"

# The top holds eight tiles and about 45,000 cells of its own, so every
# tool of the run gets twice its usual time.
patience = 2

# The tile's hand-off views, from the tile's own layout, and the top's
# build folder, which a trial layout in a folder of its own replaces with -D.
[vars]
tile = "build/tile/views"
top  = "build/top"

[files]
synth = "$top/synth/mxu_top.v"
def   = "$top/12_final.def"
gds   = "$top/mxu_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mxu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mxu_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------------

# Scan ports in func reach only the first and last flop of each chain.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Clocks and resets.
[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# In shift the link and the ring keep their functional budgets, and the
# tester has 40% of the shift period at the scan ports.
[[timing.port]]
name      = "link_*"
modes     = ["shift"]
input_ns  = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 1.8]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 1.8]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The tile's hand-off views and its own whole sign-off run, which the
# check of levels reads.
[[macro]]
name   = "mxu_tile"
lef    = "$tile/mxu_tile.lef"
gds    = "build/tile/mxu_tile.gds"
report = "build/signoff_tile_final/report.json"
lib  = { slow = "$tile/mxu_tile_SS.lib", typical = "$tile/mxu_tile_TT.lib", fast = "$tile/mxu_tile_FF.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The supplies are fed at the M9 straps, at the points that the integration
# notes give the cluster: every third strap of each net, 21.6 um apart, from
# x = 8.28 um (VDD) and 5.08 um (VSS) to 375.48 and 372.28 um, each at 25, 75,
# 125 and 175 um from the south edge. The straps east of x = 375.48 um are fed
# through the mesh alone.
[power]
sources.VDD = [
    ["M9", 8.28, 25.0], ["M9", 8.28, 75.0], ["M9", 8.28, 125.0], ["M9", 8.28, 175.0],
    ["M9", 29.88, 25.0], ["M9", 29.88, 75.0], ["M9", 29.88, 125.0], ["M9", 29.88, 175.0],
    ["M9", 51.48, 25.0], ["M9", 51.48, 75.0], ["M9", 51.48, 125.0], ["M9", 51.48, 175.0],
    ["M9", 73.08, 25.0], ["M9", 73.08, 75.0], ["M9", 73.08, 125.0], ["M9", 73.08, 175.0],
    ["M9", 94.68, 25.0], ["M9", 94.68, 75.0], ["M9", 94.68, 125.0], ["M9", 94.68, 175.0],
    ["M9", 116.28, 25.0], ["M9", 116.28, 75.0], ["M9", 116.28, 125.0], ["M9", 116.28, 175.0],
    ["M9", 137.88, 25.0], ["M9", 137.88, 75.0], ["M9", 137.88, 125.0], ["M9", 137.88, 175.0],
    ["M9", 159.48, 25.0], ["M9", 159.48, 75.0], ["M9", 159.48, 125.0], ["M9", 159.48, 175.0],
    ["M9", 181.08, 25.0], ["M9", 181.08, 75.0], ["M9", 181.08, 125.0], ["M9", 181.08, 175.0],
    ["M9", 202.68, 25.0], ["M9", 202.68, 75.0], ["M9", 202.68, 125.0], ["M9", 202.68, 175.0],
    ["M9", 224.28, 25.0], ["M9", 224.28, 75.0], ["M9", 224.28, 125.0], ["M9", 224.28, 175.0],
    ["M9", 245.88, 25.0], ["M9", 245.88, 75.0], ["M9", 245.88, 125.0], ["M9", 245.88, 175.0],
    ["M9", 267.48, 25.0], ["M9", 267.48, 75.0], ["M9", 267.48, 125.0], ["M9", 267.48, 175.0],
    ["M9", 289.08, 25.0], ["M9", 289.08, 75.0], ["M9", 289.08, 125.0], ["M9", 289.08, 175.0],
    ["M9", 310.68, 25.0], ["M9", 310.68, 75.0], ["M9", 310.68, 125.0], ["M9", 310.68, 175.0],
    ["M9", 332.28, 25.0], ["M9", 332.28, 75.0], ["M9", 332.28, 125.0], ["M9", 332.28, 175.0],
    ["M9", 353.88, 25.0], ["M9", 353.88, 75.0], ["M9", 353.88, 125.0], ["M9", 353.88, 175.0],
    ["M9", 375.48, 25.0], ["M9", 375.48, 75.0], ["M9", 375.48, 125.0], ["M9", 375.48, 175.0],
]
sources.VSS = [
    ["M9", 5.08, 25.0], ["M9", 5.08, 75.0], ["M9", 5.08, 125.0], ["M9", 5.08, 175.0],
    ["M9", 26.68, 25.0], ["M9", 26.68, 75.0], ["M9", 26.68, 125.0], ["M9", 26.68, 175.0],
    ["M9", 48.28, 25.0], ["M9", 48.28, 75.0], ["M9", 48.28, 125.0], ["M9", 48.28, 175.0],
    ["M9", 69.88, 25.0], ["M9", 69.88, 75.0], ["M9", 69.88, 125.0], ["M9", 69.88, 175.0],
    ["M9", 91.48, 25.0], ["M9", 91.48, 75.0], ["M9", 91.48, 125.0], ["M9", 91.48, 175.0],
    ["M9", 113.08, 25.0], ["M9", 113.08, 75.0], ["M9", 113.08, 125.0], ["M9", 113.08, 175.0],
    ["M9", 134.68, 25.0], ["M9", 134.68, 75.0], ["M9", 134.68, 125.0], ["M9", 134.68, 175.0],
    ["M9", 156.28, 25.0], ["M9", 156.28, 75.0], ["M9", 156.28, 125.0], ["M9", 156.28, 175.0],
    ["M9", 177.88, 25.0], ["M9", 177.88, 75.0], ["M9", 177.88, 125.0], ["M9", 177.88, 175.0],
    ["M9", 199.48, 25.0], ["M9", 199.48, 75.0], ["M9", 199.48, 125.0], ["M9", 199.48, 175.0],
    ["M9", 221.08, 25.0], ["M9", 221.08, 75.0], ["M9", 221.08, 125.0], ["M9", 221.08, 175.0],
    ["M9", 242.68, 25.0], ["M9", 242.68, 75.0], ["M9", 242.68, 125.0], ["M9", 242.68, 175.0],
    ["M9", 264.28, 25.0], ["M9", 264.28, 75.0], ["M9", 264.28, 125.0], ["M9", 264.28, 175.0],
    ["M9", 285.88, 25.0], ["M9", 285.88, 75.0], ["M9", 285.88, 125.0], ["M9", 285.88, 175.0],
    ["M9", 307.48, 25.0], ["M9", 307.48, 75.0], ["M9", 307.48, 125.0], ["M9", 307.48, 175.0],
    ["M9", 329.08, 25.0], ["M9", 329.08, 75.0], ["M9", 329.08, 125.0], ["M9", 329.08, 175.0],
    ["M9", 350.68, 25.0], ["M9", 350.68, 75.0], ["M9", 350.68, 125.0], ["M9", 350.68, 175.0],
    ["M9", 372.28, 25.0], ["M9", 372.28, 75.0], ["M9", 372.28, 125.0], ["M9", 372.28, 175.0],
]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous pin, sampled only by the two-flop synchronizer u_rst_sync on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "asynchronous pin, sampled only by the two-flop synchronizer u_ring_rst_sync on ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req$*"]
reason = "table request of the four-phase handshake, into u_ring_node.u_sync_req on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.ack$*"]
reason = "table acknowledge of the four-phase handshake, into u_ring_node.u_sync_ack on ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.source_table*", "u_ring_node.source_relu*"]
reason = "held table and its relu bits, stable while the request is high; the shadow's clock gate is enabled from the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.loaded$*"]
reason = "load status, set as the acknowledge rises and held while it is high; sampled only when the synchronized acknowledge ends the transfer"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["link_in_cmd[16]"]
reason = "bit 16 of the command word is reserved and ignored by every command"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and the top's chains are stitched by placement"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "acc_rf"
text   = ["write_column ? column_word"]
reason = "the tile's slice write port takes column data, but the top sends a column write only as zeros, because a data slice write of a column is an illegal command and is discarded"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Deliberate faults of the input credit return, each planted in a copy of the
# project. The bench's credit check must fail on each. The patch's first line
# says what it breaks.

[[fault]]
name  = "credit_early"
patch = "faults/credit_early.patch"
fails = "bench"

[[fault]]
name  = "credit_drop"
patch = "faults/credit_drop.patch"
fails = "bench"

# A fault of the table transfer across the resets, which the reset cases of
# the bench must catch.

[[fault]]
name  = "request_open_taken"
patch = "faults/request_open_taken.patch"
fails = "bench"

# Faults of the ReLU bit in the scaler and the ring node, which the relu run
# of the bench must catch.

[[fault]]
name  = "relu_active_no_reset"
patch = "faults/relu_active_no_reset.patch"
fails = "bench"

[[fault]]
name  = "relu_active_on_take"
patch = "faults/relu_active_on_take.patch"
fails = "bench"

[[fault]]
name  = "relu_bit14"
patch = "faults/relu_bit14.patch"
fails = "bench"

[[fault]]
name  = "relu_ignored"
patch = "faults/relu_ignored.patch"
fails = "bench"

[[fault]]
name  = "relu_lane_index"
patch = "faults/relu_lane_index.patch"
fails = "bench"

[[fault]]
name  = "relu_no_read_back"
patch = "faults/relu_no_read_back.patch"
fails = "bench"

[[fault]]
name  = "relu_quotient_sign"
patch = "faults/relu_quotient_sign.patch"
fails = "bench"

[[fault]]
name  = "relu_stage3_from_stage1"
patch = "faults/relu_stage3_from_stage1.patch"
fails = "bench"

[[fault]]
name  = "relu_sum_sign"
patch = "faults/relu_sum_sign.patch"
fails = "bench"

[[fault]]
name  = "relu_working_no_reset"
patch = "faults/relu_working_no_reset.patch"
fails = "bench"

[[fault]]
name  = "relu_zero_result"
patch = "faults/relu_zero_result.patch"
fails = "bench"
