# The regions below leave the canceller and column store 0 to share the band
# west of column 1 at about 60% of its free area, so the target density must
# lie above that. At the stock 0.2 the target was 0.56 and store 0 was pushed
# out into the channels between the regions (14,000 of its cells); at 0.4
# (0.73) the placer diverged near the end (GPL-0307). At 0.3 it is 0.68, and
# with the placer's largest step cut from the stock 1.05 to 1.0, as its
# message advises, it converged (top r5). The taller band of r6 lowered the
# placer's lower bound, so the same addend gave 0.555 (r6) and 0.541 (r12),
# and from r6 on global placement ended on its divergence guard near
# iteration 1,770 with 25% overflow left, the top-level region diverging
# while column 3's range still stood at 0.34 (r12). The target is therefore
# set to the 0.68 at which r5 converged, not derived from the lower bound.
export PLACE_DENSITY_LB_ADDON =
export PLACE_DENSITY          = 0.68
export MAX_PLACE_STEP_COEF    = 1.0

# The last global placement stops at an overflow of 0.16 in every region
# (the hook gives the reason), the first keeps the stock target.
export TOP_GPL_OVERFLOW     = 0.16
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_global_place_pre.tcl

# The column stores' cores get partial blockages during the last global
# placement (top_store_blockages.tcl gives the reason): their cells get 85%
# of the room that the target density gives them elsewhere, over the box
# that holds the middle 90% of each store's cells in x and in y.
export TOP_STORE_DENSITY  = 85
export TOP_STORE_QUANTILE = 0.05

# DESIGN REPAIR
# As in the tile, repair_design after placement and on the global route keeps
# 20% of slew and 10% of capacitance for the extracted wires.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 10

# Nets of more than 24 loads get a balanced buffer tree before repair_design,
# which would chain its buffers (top r8).
export TOP_FANOUT_LIMIT  = 24
export TOP_FANOUT_BUFFER = BUFx12f_ASAP7_75t_R

# SCAN CHAINS
# Eight chains of the band's own flops, on scan ports 32 to 39 after the
# tiles' 32.
export SCAN_CHAINS     = 8
export SCAN_FIRST_PORT = 32
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL                = $(FLOW_SCRIPTS)/top_resize_pre.tcl

# COLUMN REGIONS
# Top r4 placed column store 1's logic under tile 2 and split store 2's
# around it, and its global route did not converge where their buses crossed.
# Global placement now keeps columns 1 to 3, each with its two tiles'
# decision stores, in an x-range around its own macros, and releases the
# ranges when it ends (top r5). Column 0 stays free for the canceller to its
# west. With the columns held apart, the packer split into three clusters
# beside them and placed at -804 ps; a range for the packer between columns
# 1 and 2 (TOP_PACKER_BETWEEN = 1 2), with column 0 held too, made the placer
# diverge (GPL-0307), so it is not set yet.
export TOP_REGION_COLUMNS = 1 2 3
export TOP_REGION_WEST    = 30
export TOP_REGION_EAST    = 30
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_regions.tcl
export POST_GLOBAL_PLACE_TCL        = $(FLOW_SCRIPTS)/top_global_place_post.tcl

# Routability-driven placement read about 35% of the band's routing tiles as
# overflowed in top r4 and in r5, with or without the regions, and gave up
# after a few rounds of inflation without improving; with the regions its
# last round then diverged (GPL-0307). It is off, and global routing judges
# the placement.
export GPL_ROUTABILITY_DRIVEN = 0

# Buffers that timing-driven placement keeps would join no region, so its
# resizing stays virtual; the resizer after it repairs the placed design.
export GPL_KEEP_OVERFLOW = 0
