# GLOBAL ROUTE
# M1 to M7, with the reserved M7 tracks blocked by the floorplan. Top r5's
# placement leaves overflow spread thinly over the band's middle (at most 23
# a routing tile on the placed design, against 608 in r4), mostly on the
# horizontal layers M2, M4 and M6. The first full pass takes the route as it
# stands after 15 rounds, so that detailed routing and sign-off can judge it,
# and skips the repair after global routing.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1

# ANTENNAS
# The technology LEF has no antenna rules, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# DETAILED ROUTE
# The tile's router converged in four passes. The top's passes are capped so
# that a run ends inside a working day, and whatever is left is reported.
export DETAILED_ROUTE_END_ITERATION = 6
