# GLOBAL ROUTE
# M1 to M7, with the reserved M7 tracks blocked by the floorplan. The route may
# end with overflow so that its map can be read, and detailed routing starts
# only once a run leaves none. repair_design and the timing repair follow on
# the global route's parasitics. The tree's nets are on the default rule from
# the start (below), so an extra iteration no longer restarts the round, and
# the router gets its usual 50 of them: top r9 left 99 overflow after 5.
# The router's layer assignment favours the lower layers, whose resistance
# is up to four times M6's, and on r9's tree stage it read -151.8 ps at SS
# (after repair_design) where the placement estimate read -26.4 ps. With
# the resistance-aware assignment for the worst tenth of the nets it read
# -49.9 ps before any repair.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 50 -congestion_report_iter_step 10 \
	-critical_nets_percentage 10 -allow_congestion -verbose
export ENABLE_RESISTANCE_AWARE = 1

# The hook before the route sets these adjustments (it gives the reason); the
# router on r18 advised 19% on every layer in place of the platform's 25%
# (GRT-0704), and r25 takes more off M2 and M3 and less off M5 to M7.
export TOP_GRT_LAYER_ADJUSTMENTS = M2 0.30 M3 0.35 M4 0.19 M5 0.10 M6 0.10 M7 0.10

# The stock stage repairs timing on the global route with an incremental
# route after every move. On r9's tree stage repair_design took 34 minutes
# (1,402 buffers on 696 nets) and repair_timing then ran 40 minutes for
# 2,510 moves with WNS still at -52.4 ps, so the stage was stopped after two
# hours. The stage here runs repair_design alone (below, in the hook after
# the route) and leaves setup and hold to the timing ECO on the routed
# database, whose parasitics are extracted.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_SCRIPTS)/top_global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/top_global_route_post.tcl

# ANTENNAS
# The technology LEF has no antenna rules, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# DETAILED ROUTE
# The router runs all its passes, which must end with no violation.
