include = ["signoff/mlse_top.limits.toml", "signoff/mlse_top.bumps.toml"]
design = "signoff/designs/mlse_top.json"

# The band has about 232,000 cells and the tiles 90,000 each, so every tool
# gets four times its stock time-out
patience = 4

[vars]
tile_views = "build/tile_backend/views"

[[mode]]
name = "func"
sdc = ["flow/top/mlse_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/mlse_top.sdc"]

[files]
synth = "build/top/results/asap7/mlse_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/mlse_top/base/6_final.odb"
gds = "build/top/results/asap7/mlse_top/base/6_final.gds"

# The SRAMs have a typical view only, and our own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# The hardened tile, by the views written from its routed layout. Checks
# before the tile is routed take the placed tile's views with
# -D tile_views=build/tile_views.
[[macro]]
name = "mlse_tile"
lef = "$tile_views/mlse_tile.lef"
gds = "build/tile_backend/views/mlse_tile.gds"
lib = { slow = "$tile_views/mlse_tile_SS.lib", typical = "$tile_views/mlse_tile_TT.lib", fast = "$tile_views/mlse_tile_FF.lib" }

# In shift mode the functional ports keep their functional budgets
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 0.423]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In functional mode scan_en holds every scan mux, so the chains' ports are
# static and keep a tenth of the period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.094]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.094]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and the scan enable
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan enable and the band's chains come from the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the band's flops become scan flops after floorplan and its chains are stitched after a first placement"

# CROSSINGS
# The commit handshake and the status flags cross between ring_clk and clk
# through two-flop synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_config.ack", "u_config.flags", "u_config.request"]
reason = "the commit request and acknowledge and the three core flags, each through two flops (specification, Commit and Status)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "asynchronous at its port and synchronized into clk by two flops (specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_core_sync.stage1"]
reason = "asynchronous at its port and synchronized by two flops into ring_clk, and into clk to hold off the commit while the ring is in reset (specification, Resets)"

# The settings and the flag clears are held on ring_clk while the handshake is
# open and taken on clk only after the synchronized request.
[[crossing]]
scheme = "qualified"
from = ["u_config.hold"]
to = ["u_config.d1", "u_config.d2", "u_config.flags", "u_config.w1", "u_config.w2"]
reason = "held data: the hold register is still while the handshake is open, and the core copies it only after its request synchronizer (specification, Commit)"
