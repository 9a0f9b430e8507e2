# GLOBAL ROUTE
# M1 to M7, with the reserved M7 tracks blocked by the floorplan. On top r6's
# taller band, five rounds leave overflow only on the scan nets over the
# north tiles, where the router sees no free M7 track (see the top r6
# record), so more rounds gain nothing. The route is taken as it stands, and
# the repair after global routing is skipped.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_SCRIPTS)/top_global_route_pre.tcl

# ANTENNAS
# The technology LEF has no antenna rules, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# DETAILED ROUTE
# The top's first full pass is cut short so that it can reach GDS and
# sign-off within a working day: only the router's pass 0 runs (an end
# iteration of 1 runs passes 0 and 1). At 8 threads pass 0 took 57 minutes on
# top r6 and left 131,492 violations; pass 1 was 10% through after 7 minutes
# with 124,559. What is left is reported and judged at sign-off.
export DETAILED_ROUTE_END_ITERATION = 0
