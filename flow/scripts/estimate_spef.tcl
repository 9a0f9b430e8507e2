# Writes the placement estimate of a database's parasitics as a SPEF, for a
# later session that swaps cells (vt_recovery.tcl gives the reason).
# Usage: openroad -exit estimate_spef.tcl with env FLOW_HOME, EST_ODB, EST_SPEF
# and EST_LIBS (the macros' and blocks' Liberty views at the slow corner).

set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach library [glob $libraries/asap7sc7p5t_*_${flavour}_SS_nldm_2\[12\]*.lib*] {
        read_liberty $library
    }
}
foreach library $::env(EST_LIBS) {
    read_liberty $library
}
read_db $::env(EST_ODB)

# The kit's layer values apply to every corner, so one file serves both.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(EST_SPEF)
if {![file exists $::env(EST_SPEF)] || [file size $::env(EST_SPEF)] == 0} {
    puts "Error: no SPEF written to $::env(EST_SPEF)"
    exit 1
}
