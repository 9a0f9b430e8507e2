# After the last global placement: remove the partial blockages over the
# column stores' cores, release the column regions, then hold the placement
# to the floorplan's rules.
if {[info exists ::env(TOP_STORE_DENSITY)] && $::env(TOP_STORE_DENSITY) ne ""} {
    source $::env(FLOW_SCRIPTS)/top_store_blockages.tcl
}
source $::env(FLOW_SCRIPTS)/top_regions.tcl
source $::env(FLOW_SCRIPTS)/top_place_checks.tcl
