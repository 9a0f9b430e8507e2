# OUTLINE
# Four tiles and three 10.08 um channels wide. Two tiles, two 10.26 um
# channels and the band high. The outline follows the tile's abstract, so a
# resized tile moves the band and the macros with it.
#
# The band's macro rows (42 um each) block M1 to M4, so all of the band's
# west-east wiring crosses a column either over the macros on M6 alone or
# through the logic between the rows. At 110.16 um (408 rows) that middle
# was 26 um high, and global routing left 106,447 overflow, nine tenths of
# it on the horizontal layers, in strips over the columns (top r5). At
# 160.38 um (594 rows) the middle is 76 um high (top r6).
export BAND_HEIGHT := 160.38
TILE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(TILE_TIMING_VIEWS)/mlse_tile.lef 2>/dev/null)
DIE_SIZE  := $(shell echo $(TILE_SIZE) | awk '{printf "%.3f %.3f", 4 * $$1 + 3 * 10.08, 2 * $$2 + 2 * 10.26 + $(BAND_HEIGHT)}')

# The tiles sit on the die's edges, and place_macro keeps macros inside the
# core, so the core is the whole die.
export DIE_AREA  = 0 0 $(DIE_SIZE)
export CORE_AREA = 0 0 $(DIE_SIZE)

export MAX_ROUTING_LAYER = M7

# TIMING REPAIR
# The synthesized band misses 941 ps by about 370 ps before any wire, in the
# column schedulers. Repair without placement then only churns (1,100 passes
# in 20 minutes for 15 ps), so the floorplan drops the synthesis buffers and
# timing is repaired once the cells are placed.
export REMOVE_ABC_BUFFERS = 1

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
# The rows stop 2.16 um from a macro's sides, so that no cell takes the M4
# access to the SRAM pins on one of them, and 1.08 um from its top and bottom.
# Placement blockages there would do the same, but global placement counted
# them again inside the column regions and diverged (GPL-0305).
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08

# SCAN
# The band's flops become scan flops here. The tiles bring their own chains.
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# GRID, RESERVED TRACKS AND PINS
# The reserved tracks are blocked and the pins placed once the grid stands,
# so that the pins keep off its straps and landings.
export PDN_TCL      = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
