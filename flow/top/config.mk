TOP_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
export FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

# DESIGN
export DESIGN_NAME = mlse_top
export PLATFORM    = asap7

include $(TOP_DIR)/sources.mk
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(TOP_RTL))
export SDC_FILE      = $(TOP_DIR)/mlse_top.sdc

# MACROS
# The SRAMs have only a typical view, so both corners read it.
# Synthesis needs only the tile's ports, and the Makefile gives it the placed
# tile's views, which CI builds. From the database on, the flow takes the
# routed tile's abstract and timing views, the ones that sign-off reads.
TILE_VIEWS := $(PROJECT_DIR)/build/tile_views
TILE_TIMING_VIEWS ?= $(PROJECT_DIR)/build/tile_backend/views
SRAM_LEFS   = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE_TIMING_VIEWS)/mlse_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_TIMING_VIEWS)/mlse_tile_SS.lib

# LIBRARIES
# The first flavour gives the flops, ties and clock buffers. The column
# schedulers' two stages are about 25 cells deep each, so repair may also
# take SLVT cells on them.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_TIMING_VIEWS)/mlse_tile_SS.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_TIMING_VIEWS)/mlse_tile_FF.lib

# REPORTS
# The stock metrics take many minutes a stage at this size, and the project's
# own stage reports read the same databases.
export SKIP_REPORT_METRICS = 1

# STAGES
include $(TOP_DIR)/synth.mk
include $(TOP_DIR)/floorplan.mk
include $(TOP_DIR)/place.mk
include $(TOP_DIR)/cts.mk
include $(TOP_DIR)/route.mk
include $(TOP_DIR)/finish.mk
