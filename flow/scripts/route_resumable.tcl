# DETAILED ROUTE WITH SNAPSHOTS
# The flow's detailed route stage, with the router writing its database
# after each pass (its 'snapshot' debug switch, drt_iterN.odb in the
# snapshot folder). route_resumable.sh keeps the last complete one and
# starts a stopped route again from it.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design $::env(ROUTE_INPUT) 5_1_grt.sdc
if {![grt::have_routes]} {
    utl::error FLW 935 "$::env(ROUTE_INPUT) has no global route to follow."
}
set_propagated_clock [all_clocks]

# A resumed route keeps the access points that the first route's pin access
# wrote into the database, and skips the router's own pin access (about 10
# minutes at the top). On top r20's pass-8 database the router stopped in
# its first pass with DRT-1231 with and without it: that stop comes from a
# routing window, and route_resumable.sh deals with it. A resume point whose
# pins pin_escape.tcl moved (ROUTE_PIN_ACCESS=1) has the router's pin access
# run again, since a moved pin has no access point in it.
set resume_args {}
if {[file tail $::env(ROUTE_INPUT)] eq "resume.odb" && !$::env(ROUTE_PIN_ACCESS)} {
    lappend resume_args -no_pin_access
}

# The router writes its snapshots into the working folder.
cd $::env(ROUTE_SNAPSHOT_DIR)
set_debug_level DRT snapshot 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5 -verbose 1 \
    {*}$resume_args
set_debug_level DRT snapshot 0
utl::info FLW 936 "Detailed route from $::env(ROUTE_INPUT): [detailed_route_num_drvs] violations left."

# The kit has no antenna rules (route.mk), so the flow's antenna repair is
# off; the report is written as the flow's stage writes it.
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
    utl::error FLW 937 "The detailed route left unrouted nets."
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
