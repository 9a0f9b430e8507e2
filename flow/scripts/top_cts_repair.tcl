# CLOCK BALANCE
source $::env(FLOW_SCRIPTS)/top_clock_balance.tcl

# CONSTRAINTS ON THE TREE
# The port delays take a register at the mean clock arrival as reference.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# The arrivals below are read from the timing graph, which only a timing
# query brings up to date.
sta::worst_slack_cmd max

set block [ord::get_db_block]

# SRAM CLOCK PINS
source $::env(FLOW_SCRIPTS)/top_sram_clocks.tcl

# SETUP AND HOLD
# TOP_SETUP_REPAIR and TOP_HOLD_REPAIR switch the two repairs.
set cells_before [llength [$block getInsts]]
set setup_repair [expr {[info exists ::env(TOP_SETUP_REPAIR)] ? $::env(TOP_SETUP_REPAIR) : 1}]
if {$setup_repair && $::env(TOP_HOLD_REPAIR)} {
    repair_timing_helper
} elseif {$setup_repair} {
    repair_timing_helper -setup
} elseif {$::env(TOP_HOLD_REPAIR)} {
    repair_timing_helper -hold
} else {
    utl::warn FLW 946 "Neither setup nor hold is repaired after the tree."
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 945 "Timing repair after the tree added [expr {[llength [$block getInsts]] - $cells_before}] cells."

report_metrics 4 "cts final"
