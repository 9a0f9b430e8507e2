# SLEW AND CAPACITANCE
# On the placement estimate. On the global route's parasitics every move has
# its nets routed again incrementally, and with overflow left (top r12, 244)
# that went through 600 to 1,300 nets a minute, where the whole stage has
# 254,520; top r9's route, with none left, took 34 minutes. The misses that
# the global route's parasitics still show are counted below, and the timing
# ECO on the routed database reads extracted parasitics. The incremental
# route starts first, so that it tracks the nets that the repair makes and
# routes them at its end: on top r17, with the repair ahead of it, the
# detailed placement crashed in the router's callback (GlobalRouter::
# addDirtyNet) on a net that it did not know.
global_route -start_incremental
estimate_parasitics -placement
repair_design_helper
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
write_guides $::env(RESULTS_DIR)/route.guide

# DETOURS
# A route without overflow can still have paid for it in detours (top r18).
source $::env(FLOW_SCRIPTS)/route_detours.tcl
route_detours $::env(REPORTS_DIR)/route_detours.rpt

# TIMING ON THE GLOBAL ROUTE
# The stage's own metrics are off at this size, so the figures that decide
# whether detailed routing may start are written here.
source $::env(FLOW_SCRIPTS)/corner_timing.tcl
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
    utl::info FLW 968 [format "Global route at %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
        $corner {*}[corner_timing $corner]]
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
utl::info FLW 969 [format "Global route: %d slew, %d capacitance and %d fanout misses on its parasitics after repair_design on the estimate." \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
