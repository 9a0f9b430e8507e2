export ABC_CLOCK_PERIOD_IN_PS  = 941
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The same mapping as the tile, so that both levels share one cell mix.
export ADDER_MAP_FILE =
export ABC_AREA       = 1

# The builtin frontend stops at the RTL's immediate assertions. Slang names
# every module after its instance, so every module is kept by size instead of
# by name.
export SYNTH_HDL_FRONTEND = slang

# Register arrays are mapped to flip-flops before synthesis, so that each
# word keeps its RTL name. Yosys would otherwise widen them (the scheduler's
# eight 4-bit group counts become two 16-bit words), and a flip-flop would
# carry the name of another word, which misleads the rtl check's pairing.
# ROMs are left to synthesis.
export SYNTH_CANONICALIZE_TCL = $(TOP_DIR)/canonicalize.tcl
