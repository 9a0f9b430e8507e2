# CLOCK TREE
# Clock wires estimated on M5. The tiles' clock pins are balanced by the clock
# tree paths of their views. The SRAMs leave the clock net before the tree and
# join it after, ahead of their registers.
# Top r4's tree of RVT buffers reached the band's registers at about 1 ns at
# SS (median 985 ps, 914 to 1,211 ps), so the 5% derates alone cost about
# 100 ps of hold between branches. The tree's buffers are SLVT, which is
# faster for the same load; r5's tree has 8,536 of them, and SLVT came to
# 23.2% of the band's cells against the 25% bar.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/top_cts.tcl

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
