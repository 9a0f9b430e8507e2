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
export HOLD_SLACK_MARGIN = 10

# The tree's latency is about 1 ns at SS, so the 5% derates leave about
# 26,000 hold misses between branches, and their repair ran over 40 minutes
# with 13,000 buffers still going in. The first full pass repairs setup only.
export TOP_HOLD_REPAIR = 0

# Top r5's placement misses by 804 ps, in the packer's rotators, which its
# regions split into three clusters; the setup repair after its tree stood at
# -729 ps after 680 passes without gaining. That pass is routed unrepaired,
# to judge its routing and its layout checks.
export TOP_SETUP_REPAIR = 0
