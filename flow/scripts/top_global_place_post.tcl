# After the last global placement: release the column regions, then hold the
# placement to the floorplan's rules.
source $::env(FLOW_SCRIPTS)/top_regions.tcl
source $::env(FLOW_SCRIPTS)/top_place_checks.tcl
