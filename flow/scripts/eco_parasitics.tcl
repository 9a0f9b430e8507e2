# PARASITICS OF THE TIMING ECO
# Sourced by both of the ECO's stages (eco_timing.tcl, eco_route.tcl).
# The routed wires are extracted in a session of their own and read for each
# corner. The SDC takes its port references from the clock arrivals, so it
# is read again once the wires are in.
proc load_extracted {odb spef} {
    set ::env(EXTRACT_INPUT) $odb
    set ::env(EXTRACT_SDC) $::env(ECO_INPUT_SDC)
    set ::env(EXTRACT_SPEF) $spef
    file delete $spef
    exec {*}$::env(OPENROAD_CMD) $::env(FLOW_SCRIPTS)/extract_spef.tcl >& [file rootname $spef].log
    if {![file exists $spef]} {
        utl::error FLW 969 "Extraction of $odb wrote no $spef."
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(ECO_SDC)
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

source $::env(FLOW_SCRIPTS)/corner_timing.tcl
proc timing_rows {label} {
    foreach corner $::env(CORNERS) {
        utl::info FLW 965 [format "%-7s %-3s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f ps" \
            $label $corner {*}[corner_timing $corner]]
    }
}

