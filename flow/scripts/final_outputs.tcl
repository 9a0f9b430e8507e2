set odb_file $::env(FINAL_ODB)
set results [file dirname $odb_file]
read_db $odb_file

# NETLIST
# Taps, fill, decap and other cells without a signal pin stay out, as in the
# flow's own netlist.
set physical_types {COVER* RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        set physical [expr {$signal_pins == 0}]
        foreach pattern $physical_types {
            if {[string match $pattern [$master getType]]} {
                set physical 1
            }
        }
        if {$physical} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog $results/6_final.v -remove_cells $physical_only

# DEF
# KLayout streams the GDS from this file. It is written ahead of extraction,
# which reorders each net's wire and leaves out the router's patches. The
# routing obstructions go, as in the flow's own DEF.
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $results/6_final.spef
