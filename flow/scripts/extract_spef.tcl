# Run in a session of its own: extract_parasitics reorders the wires of the
# database that it reads, and routing over reordered wires reads them as
# violations, so the session that routes never extracts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_INPUT) $::env(EXTRACT_SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
