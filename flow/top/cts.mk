# CLOCK TREE
# Clock wires estimated on M5. The tree is scripted from the floorplan: a
# trunk from the pin down the middle channel and along the band, one branch
# a column and one for each end and for each edge's port registers, and a
# trunk of its own for the tiles' clock pins. The tree builder buffers the
# taps and the gated nets below them, and the script then pads every group
# to the latest, which counts the tiles with their own insertion delay. The
# ring clock keeps the stock tree. The SRAMs leave the clock net before the
# tree and join it after, each on a buffer chain of its own ahead of its
# registers; those west of the column stores hang on a feed of their own.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts.tcl

# TRUNK, BRANCHES AND PADS
# Only the tiles' trunk is SLVT, because its arrival plus the tile's
# insertion delay sets the latency of every register.
export TOP_TREE_TRUNK_CELL = BUFx12_ASAP7_75t_L
export TOP_TREE_TILE_CELL  = BUFx12_ASAP7_75t_SL
export TOP_TREE_PAD_CELL   = BUFx2_ASAP7_75t_L
export TOP_TREE_STEP       = 110
export TOP_TREE_PAD_DELAY  = 30
export TOP_TREE_SAMPLES    = 200
export TOP_TREE_CTS_ARGS   = -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export CTS_BUF_LIST        = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# SRAM CLOCK CHAINS
# A chain's lead at FF comes out at about 0.6 of its lead at SS, so the slow
# target is 55 ps for at least 32 ps at FF (50 ps of macro input hold less
# the registers' launch). The first round's chain model, 28 ps for the ends
# and 22 ps a buffer at SS, is the fit to top r10's chains.
export TOP_SRAM_CLOCK_CELL      = BUFx8_ASAP7_75t_L
export TOP_SRAM_LEAD            = 55
export TOP_SRAM_FAST_LEAD       = 32
export TOP_SRAM_BUFFER_DELAY    = 22
export TOP_SRAM_CHAIN_DELAY     = 28
export TOP_SRAM_LEAD_TOLERANCE  = 10
export TOP_SRAM_REACH           = 200
export TOP_SRAM_STEP            = 60

# A chain's buffer count moves its lead by about 22 ps at SS, more than the
# window, so RVT copies of the chain's last buffers take up the rest. One adds
# about 7 ps at SS but only 2 ps at FF, which also lifts the fast lead against
# the slow one.
export TOP_SRAM_SLOW_CELL       = BUFx8_ASAP7_75t_R
export TOP_SRAM_SLOW_DELAY      = 7

# TIMING REPAIR
# As in the tile, the port budgets need the tree, so the repair reads the SDC
# again first.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/top_cts_repair.tcl
export TOP_SDC_FILE           = $(SDC_FILE)

# Flat timing reads hold inside the tiles worse than the views do, and the
# tiles keep their own margin for that. The band's paths are timed flat here.
# Setup is repaired first and hold after it, both after the tree.
export HOLD_SLACK_MARGIN = 10
export TOP_SETUP_REPAIR  = 1
export TOP_HOLD_REPAIR   = 1
export TOP_HOLD_ROUNDS   = 3

# The library's hold buffers, which the platform's list of unused cells bars
# with the other weak cells. The hold repairs after the tree and in the
# timing ECO may take them.
export HOLD_BUFFER_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
