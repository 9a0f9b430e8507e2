# OVERFLOW TARGET OF THE LAST GLOBAL PLACEMENT
#
# At the target density of 0.68, top r14's top-level region went down to an
# overflow of 0.103 at iteration 1,960 with its wire length steady. Ten
# iterations later, as column 1's range finished at 0.10, the top-level's
# overflow rose to 0.155 and its wire length by 42%, and the placer's guard
# went back to its snapshot at iteration 1,759 with 25% overflow, as in r6 to
# r12. Here every region stops at TOP_GPL_OVERFLOW instead of the stock 0.10.
# At 0.16, every region of r14 had reached it by iteration 1,960 (column 3's
# range last, 0.156 at iteration 1,960). Whether the top-level region's jump
# came from column 1's range finishing was not traced. The first global
# placement, without the pins, keeps its own target, because the flow passes
# GLOBAL_PLACEMENT_ARGS to both and this hook runs before the last alone.
set ::env(GLOBAL_PLACEMENT_ARGS) [concat [expr {[info exists ::env(GLOBAL_PLACEMENT_ARGS)] ? $::env(GLOBAL_PLACEMENT_ARGS) : ""}] \
    -overflow $::env(TOP_GPL_OVERFLOW)]
utl::info FLW 970 "Last global placement stops at an overflow of $::env(TOP_GPL_OVERFLOW)."

# Partial blockages over the column stores' cores, removed after the
# placement by the hook after it.
if {[info exists ::env(TOP_STORE_DENSITY)] && $::env(TOP_STORE_DENSITY) ne ""} {
    source $::env(FLOW_SCRIPTS)/top_store_blockages.tcl
}
