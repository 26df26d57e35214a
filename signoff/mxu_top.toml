# ============================================================================
# mxu_top.toml
# Sign-off configuration of the top
# ============================================================================

include = "signoff/mxu_top.limits.toml"
design = "designs/mxu_top.json"

# The tile's hardened views, from the tile's own layout.
[vars]
tile = "build/tile"

[files]
synth = "build/top/synth/mxu_top.v"
def   = "build/top/7_detail.def"
gds   = "build/top/mxu_top.gds"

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

[[macro]]
name = "mxu_tile"
lef  = "$tile/mxu_tile.lef"
gds  = "$tile/mxu_tile.gds"
lib  = { slow = "$tile/mxu_tile_ss.lib", typical = "$tile/mxu_tile_tt.lib", fast = "$tile/mxu_tile_ff.lib" }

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
from   = ["u_ring_node.source_table*"]
reason = "held table, stable while the request is high; the shadow's clock gate is enabled from the synchronized request"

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
