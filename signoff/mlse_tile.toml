include = "signoff/mlse_tile.limits.toml"
design = "signoff/designs/mlse_tile.json"

[[mode]]
name = "func"
sdc = ["flow/tile/mlse_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tile/mlse_tile.sdc"]

[files]
synth = "build/tile/results/asap7/mlse_tile/base/1_2_yosys.v"
odb = "build/tile/results/asap7/mlse_tile/base/6_final.odb"
gds = "build/tile/results/asap7/mlse_tile/base/6_final.gds"

# The ring runs at 10 ns in both modes. The first entry that matches a port
# binds, so this one stands ahead of the core ports' "*".
[[timing.port]]
name = "ring_*"
input_ns = [0.0, 4.946]
output_ns = [0.0, 4.956]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Port budgets: each side of a band-to-tile hop keeps its own register and
# repeater and half of what is left of the period (the SDC's PORT BUDGETS)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.426]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.946]
output_ns = [0.0, 4.956]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan enable and chains come from the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan and the chains are stitched after a first placement"

# The tile's hold registers are loaded on ring_clk and copied into the levels
# on clk by cfg_commit. The handshake that issues cfg_commit, and the
# synchronizer that qualifies it, sit in the top's configuration segment, so
# the scheme cannot be traced inside the tile.
[[crossing]]
scheme = "other"
from = ["u_levels.hold"]
to = ["u_levels.levels"]
reason = "held data: the hold registers are still while the top's commit handshake is open, and the levels load only on cfg_commit, which the top issues after its request synchronizer (specification, Commit)"
