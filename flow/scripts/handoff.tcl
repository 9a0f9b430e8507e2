proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corners [setting HANDOFF_CORNERS {SS TT FF}]
set outputs [setting HANDOFF_WRITE sdc]
set mode    [setting HANDOFF_MODE func]
set ::env(SIGNOFF_MODE) $mode

# LIBRARIES
# Only the releases that the flow reads. The kit ships a second fast RVT
# SIMPLE file under the same library name.
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners {*}$corners
foreach corner $corners {
    foreach flavour {RVT LVT SLVT} {
        foreach library [glob $libraries/asap7sc7p5t_*_${flavour}_${corner}_nldm_2\[12\]*.lib*] {
            read_liberty -corner $corner $library
        }
    }
}

# Macro views as pairs of corner and file
foreach {corner library} [setting HANDOFF_MACRO_LIBS ""] {
    if {$corner in $corners} {
        read_liberty -corner $corner $library
    }
}

# DESIGN AND CONSTRAINTS
# The SDC takes its port references from the clock arrivals, so the SPEF is
# read ahead of it, and again after its output loads.
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
}

set design [[ord::get_db_block] getName]
set folder $::env(HANDOFF_DIR)

# CONSTRAINTS AS READ
# The port references and the mode's case analysis come out resolved, so the
# file needs neither the sign-off helper nor SIGNOFF_MODE. With every corner
# loaded, the ports take the register nearest the mean arrival at all of them,
# where sign-off picks one for each corner, so port slacks can differ from
# sign-off's by the few ps between those registers.
if {"sdc" in $outputs} {
    write_sdc -no_timestamp -digits 3 $folder/${design}_$mode.sdc
}

# NETLIST WITH SUPPLIES
# Every instance stays, taps, decap and fill included, so the file serves LVS.
if {"netlist" in $outputs} {
    write_verilog -include_pwr_gnd $folder/${design}_pg.v
}

# VIEWS
# One corner a session, so that the fast view keeps its own clock-to-output.
if {"liberty" in $outputs} {
    if {[llength $corners] != 1} {
        puts "Error: a Liberty view needs exactly one corner, not $corners"
        exit 1
    }
    write_timing_model -library_name ${design}_$corners $folder/${design}_$corners.lib
}
if {"lef" in $outputs} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
