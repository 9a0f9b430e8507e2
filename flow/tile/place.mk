export PLACE_DENSITY_LB_ADDON = 0.10

# DESIGN REPAIR
# repair_design runs after placement and again on the global route. Tile route
# r2 repaired to the slow corner's 320 ps limit exactly, and one INVx2 driving
# 16 loads came out of extraction at 327 ps. A 20% slew margin (repair to
# 256 ps) and a 10% capacitance margin leave room for the extracted wires.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 10

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_SCRIPTS)/place_checks.tcl
export PRE_RESIZE_TCL                = $(FLOW_SCRIPTS)/scan_enable_tree.tcl
