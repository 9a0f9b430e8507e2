# ==============================================================================
# HAND-OFF
# ==============================================================================

# Each level's signed-off layout, abstract, timing views, netlists, parasitics
# and constraints in build/handoff/<level>, for the chip's integration. The
# tile's views are those of its backend and are not built again. The kit has
# one RC model, so each level gives one SPEF, read at every corner.
HANDOFF      := build/handoff
HANDOFF_LOGS := $(HANDOFF)/logs

HANDOFF_RUN = FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CURDIR)/flow/scripts/handoff.tcl

# A level's manifest, written last over every other file
define handoff_manifest
cd $(@D) && sha256sum $(sort $(notdir $^)) > $(@F)
endef

# TILE
HANDOFF_TILE := $(HANDOFF)/tile

HANDOFF_TILE_RUN = HANDOFF_ODB=$(TILE_RESULTS)/6_final.odb \
	HANDOFF_SPEF=$(TILE_RESULTS)/6_final.spef \
	HANDOFF_SDC=$(CURDIR)/flow/tile/mlse_tile.sdc \
	HANDOFF_DIR=$(CURDIR)/$(HANDOFF_TILE) \
	$(HANDOFF_RUN)

HANDOFF_TILE_FILES := $(addprefix $(HANDOFF_TILE)/mlse_tile,.gds .v .spef .lef _SS.lib _TT.lib _FF.lib \
	_pg.v _func.sdc _shift.sdc _vt_mix.txt)

$(addprefix $(HANDOFF_TILE)/mlse_tile,.gds .v .spef): $(HANDOFF_TILE)/mlse_tile%: $(TILE_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(TILE_RESULTS)/6_final$* $@

$(addprefix $(HANDOFF_TILE)/,mlse_tile.lef mlse_tile_SS.lib mlse_tile_TT.lib mlse_tile_FF.lib): $(HANDOFF_TILE)/%: $(TILE_BACKEND_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/mlse_tile_func.sdc $(HANDOFF_TILE)/mlse_tile_pg.v &: $(TILE_RESULTS)/6_final.gds flow/tile/mlse_tile.sdc flow/scripts/handoff.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_MODE=func HANDOFF_WRITE="sdc netlist" $(HANDOFF_TILE_RUN) > $(HANDOFF_LOGS)/tile_func.log 2>&1

$(HANDOFF_TILE)/mlse_tile_shift.sdc: $(TILE_RESULTS)/6_final.gds flow/tile/mlse_tile.sdc flow/scripts/handoff.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_MODE=shift $(HANDOFF_TILE_RUN) > $(HANDOFF_LOGS)/tile_shift.log 2>&1

$(HANDOFF_TILE)/mlse_tile_vt_mix.txt: $(TILE_RESULTS)/6_final.gds
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call vt_mix,tile,$(TILE_RESULTS)/6_final.odb,) > $(HANDOFF_LOGS)/tile_vt_mix.log 2>&1 || \
		{ cat $(HANDOFF_LOGS)/tile_vt_mix.log; exit 1; }
	sed -n '/^\(PASS\|FAIL\)/,$$p' $(HANDOFF_LOGS)/tile_vt_mix.log > $@

$(HANDOFF_TILE)/SHA256SUMS: $(HANDOFF_TILE_FILES)
	$(handoff_manifest)

# TOP
# The top's own abstract and Liberty views are written here from its final
# database, with the SRAMs' typical view at every corner and the routed tile's
# view of the corner, in func mode and without port drivers, as the tile's are.
HANDOFF_TOP := $(HANDOFF)/top
TOP_VIEWS   := $(TOP_FLOW)/views

HANDOFF_TOP_MACRO_LIBS = $(foreach corner,SS TT FF,\
	$(corner) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
	$(corner) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
	$(corner) $(CURDIR)/$(TILE_BACKEND_VIEWS)/mlse_tile_$(corner).lib)

HANDOFF_TOP_RUN = HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb \
	HANDOFF_SPEF=$(TOP_RESULTS)/6_final.spef \
	HANDOFF_SDC=$(CURDIR)/flow/top/mlse_top.sdc \
	HANDOFF_MACRO_LIBS="$(HANDOFF_TOP_MACRO_LIBS)" \
	$(HANDOFF_RUN)

$(TOP_VIEWS)/mlse_top_SS.lib $(TOP_VIEWS)/mlse_top.lef &: $(TOP_RESULTS)/6_final.gds $(TOP_ROUTED_TILE_VIEWS) flow/scripts/handoff.tcl
	@mkdir -p $(@D)
	HANDOFF_CORNERS=SS HANDOFF_WRITE="liberty lef" HANDOFF_DIR=$(CURDIR)/$(@D) SDC_PORT_DRIVERS=0 \
		$(HANDOFF_TOP_RUN) > $(@D)/views_SS.log 2>&1

$(TOP_VIEWS)/mlse_top_TT.lib $(TOP_VIEWS)/mlse_top_FF.lib: $(TOP_VIEWS)/mlse_top_%.lib: $(TOP_RESULTS)/6_final.gds $(TOP_ROUTED_TILE_VIEWS) flow/scripts/handoff.tcl
	@mkdir -p $(@D)
	HANDOFF_CORNERS=$* HANDOFF_WRITE=liberty HANDOFF_DIR=$(CURDIR)/$(@D) SDC_PORT_DRIVERS=0 \
		$(HANDOFF_TOP_RUN) > $(@D)/views_$*.log 2>&1

HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/mlse_top,.gds .v .spef .lef _SS.lib _TT.lib _FF.lib \
	_pg.v _func.sdc _shift.sdc _vt_mix.txt)

$(addprefix $(HANDOFF_TOP)/mlse_top,.gds .v .spef): $(HANDOFF_TOP)/mlse_top%: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final$* $@

$(addprefix $(HANDOFF_TOP)/,mlse_top.lef mlse_top_SS.lib mlse_top_TT.lib mlse_top_FF.lib): $(HANDOFF_TOP)/%: $(TOP_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/mlse_top_func.sdc $(HANDOFF_TOP)/mlse_top_pg.v &: $(TOP_RESULTS)/6_final.gds $(TOP_ROUTED_TILE_VIEWS) flow/top/mlse_top.sdc flow/scripts/handoff.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_MODE=func HANDOFF_WRITE="sdc netlist" HANDOFF_DIR=$(CURDIR)/$(@D) $(HANDOFF_TOP_RUN) > $(HANDOFF_LOGS)/top_func.log 2>&1

$(HANDOFF_TOP)/mlse_top_shift.sdc: $(TOP_RESULTS)/6_final.gds $(TOP_ROUTED_TILE_VIEWS) flow/top/mlse_top.sdc flow/scripts/handoff.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_MODE=shift HANDOFF_DIR=$(CURDIR)/$(@D) $(HANDOFF_TOP_RUN) > $(HANDOFF_LOGS)/top_shift.log 2>&1

$(HANDOFF_TOP)/mlse_top_vt_mix.txt: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call vt_mix,top,$(TOP_RESULTS)/6_final.odb,) > $(HANDOFF_LOGS)/top_vt_mix.log 2>&1 || \
		{ cat $(HANDOFF_LOGS)/top_vt_mix.log; exit 1; }
	sed -n '/^\(PASS\|FAIL\)/,$$p' $(HANDOFF_LOGS)/top_vt_mix.log > $@

$(HANDOFF_TOP)/SHA256SUMS: $(HANDOFF_TOP_FILES)
	$(handoff_manifest)

.PHONY: handoff handoff-tile handoff-top

handoff-tile: $(HANDOFF_TILE)/SHA256SUMS

handoff-top: $(HANDOFF_TOP)/SHA256SUMS

handoff: handoff-tile handoff-top
