# CLOCK TREE
# LVT buffers. The clock wires are estimated on M5, where the tree is routed,
# instead of the platform's 51 ohm/um. The top balances every tile's clock pin
# against the tile's insertion delay, so a shorter tile tree lets the top's
# tree be shorter too: tile route r2's RVT tree took 365 ps at SS, and the
# tile has RVT to spare (84.3% against the 35% floor).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/tile_cts.tcl

# TIMING REPAIR
# The port budgets count from the registers' mean clock arrival, which exists
# only once the tree stands. The stock repair is replaced by one that reads the
# SDC again first. The flow unsets SDC_FILE before this stage.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/tile_cts_repair.tcl
export TILE_SDC_FILE          = $(SDC_FILE)

# The block is timed alone, one corner at a time. Flat timing across the
# hierarchy reads hold inside a block 4 to 6 ps worse than the block alone, and
# the first routed tile kept only +2.2 ps at FF with a margin of 10.
export HOLD_SLACK_MARGIN = 20
