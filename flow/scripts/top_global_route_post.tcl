# SLEW AND CAPACITANCE
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
write_guides $::env(RESULTS_DIR)/route.guide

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
