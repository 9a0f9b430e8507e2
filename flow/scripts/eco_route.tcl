# DETAILED ROUTE OF THE TIMING ECO
# The second stage of the timing ECO: the nets without wires after the
# repair (eco_timing.tcl) are routed, every signal net or only the changed
# ones among the kept wires (ECO_WIRES), the rows are filled, and the routed
# wires are extracted again for the timing after the ECO.
# eco_route.sh runs it from ECO_ROUTE_INPUT, a copy of the repair's database
# from which it takes the wires of any net that stopped the router.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_INPUT) $::env(ECO_INPUT_SDC)
set block [ord::get_db_block]
if {![grt::have_routes]} {
    utl::error FLW 910 "$::env(ECO_ROUTE_INPUT) has no global route to follow."
}
source $::env(FLOW_SCRIPTS)/eco_parasitics.tcl

# Signal nets with two pins or more and no wires.
proc unrouted_nets {block} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            incr unrouted
        }
    }
    return $unrouted
}

# A repair that found no timing miss changed nothing, and the routed
# database has no net to route.
set unrouted [unrouted_nets $block]
utl::info FLW 923 "$unrouted signal nets to route."
if {$unrouted > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
# Rerouted nets can break antenna rules again, so the stage repairs them as
# the flow's route does, with its limit on the rounds. The kit has no
# antenna rules, so the top's route.mk turns the repair off
# (SKIP_ANTENNA_REPAIR_POST_DRT) and only the report is written.
if {![env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
        incr antenna_rounds
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {[set left [unrouted_nets $block]] > 0} {
    utl::error FLW 930 "The ECO's detailed route left $left signal nets without wires."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
load_extracted $::env(ECO_OUTPUT) $::env(RESULTS_DIR)/eco_after.spef
timing_rows after
