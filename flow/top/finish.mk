# FINAL REPORT
# The SPEF is read once for each corner, as in the tile.
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/tile_route_final.tcl

# GDS
# The tile's routed layout is merged. The SRAMs have no layout in the kit.
export ADDITIONAL_GDS  = $(PROJECT_DIR)/build/tile_backend/views/mlse_tile.gds
export GDS_ALLOW_EMPTY = fake.*

# DROP ANALYSIS
# The platform gives M8 and M9 no resistance, so the flow's own static drop
# analysis stops on the top's straps (PSM-0021). It is left out here, and
# sign-off's drop check judges the grid from the bump model.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
