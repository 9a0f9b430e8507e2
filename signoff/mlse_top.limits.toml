# Aljezur-MLSE top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 170000                     # planned size corrected at the first synthesis: 224,861 cells of the top's own

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeregfile_64x64 = 1.5 }

# Core clock: 941 ps at SS, 0.63 V, 100 C in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Configuration ring clock, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Samples and tentative decisions from the abutting equalizer, west edge
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Decisions to the FEC decoder a tile's width away, east edge
[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.423]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Configuration ring, north edge
[[timing.port]]
name = "ring_in"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_en"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_load"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan chains in shift mode, north edge
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Decisions per cycle at the east edge with the input word valid every cycle
[[goal]]
figure = "bench_symbols_per_cycle"
min = 100.0

# Outline at RTL freeze: four tiles at 58% utilization and three 10.08 um
# channels wide, two tiles, two 10.26 um channels and the routed band high
[[goal]]
figure = "die_area_um2"
max = 291100
