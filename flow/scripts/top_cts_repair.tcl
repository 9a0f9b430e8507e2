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

# SCAN CHAINS
# Stitched again in clock order before any repair (scan_reorder.tcl gives
# the reason); the moved SI nets get their estimate again.
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl
estimate_parasitics -placement

# SETUP AND HOLD
# TOP_SETUP_REPAIR and TOP_HOLD_REPAIR switch the two repairs. Setup is
# repaired first. The hold repair then may also take the library's hold
# buffers (HB*), which the platform's list of unused cells bars with the
# other weak cells: top r9 inserted 17,694 two-stage buffers of about 11 ps
# at FF each. It visits each endpoint once, and left the rx inputs at -47.6
# ps with 260 ps of setup slack to spare, so a second round follows while
# hold still misses.
set cells_before [llength [$block getInsts]]
set setup_repair [expr {[info exists ::env(TOP_SETUP_REPAIR)] ? $::env(TOP_SETUP_REPAIR) : 1}]
# The setup repair may also size the scan flops and change their Vt. SDF*
# is in the list of unused cells for the whole flow, since synthesis must
# not map to them, so until now no repair could touch a scan flop: column
# 0's write path in r17 and r18 starts at an SDFHx1 with 15 loads. On the
# routed tile's tree stage, a setup repair with a margin of 80 ps changed 6
# scan flops with them allowed and none without.
set scan_flops [get_lib_cells */SDFH*]
if {$setup_repair} {
    unset_dont_use $scan_flops
    repair_timing_helper -setup
    set_dont_use $scan_flops
}
if {$::env(TOP_HOLD_REPAIR)} {
    set hold_cells [get_lib_cells [lmap cell $::env(HOLD_BUFFER_CELLS) {string cat */ $cell}]]
    unset_dont_use $hold_cells
    repair_timing_helper -hold
    set hold_rounds 1
    while {$hold_rounds < $::env(TOP_HOLD_ROUNDS) && [sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
        incr hold_rounds
        utl::info FLW 949 "Hold round $hold_rounds, worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps."
        repair_timing_helper -hold
    }
    set_dont_use $hold_cells
}
if {!$setup_repair && !$::env(TOP_HOLD_REPAIR)} {
    utl::warn FLW 946 "Neither setup nor hold is repaired after the tree."
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 945 "Timing repair after the tree added [expr {[llength [$block getInsts]] - $cells_before}] cells."

report_metrics 4 "cts final"
