# ==============================================================================
# TOP
# ==============================================================================

include flow/top/sources.mk

TOP_CONFIG  := $(CURDIR)/flow/top/config.mk
TOP_WORK    := $(CURDIR)/build/top
TOP_RESULTS := $(TOP_WORK)/results/asap7/mlse_top/base
TOP_LOGS    := $(TOP_WORK)/logs/asap7/mlse_top/base
TOP_FLOW    := build/top_flow
TOP_STAMPS  := $(TOP_FLOW)/stamps
TILE_VIEWS  := build/tile_views

TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK) \
	FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

# STAGE INPUTS
TOP_VIEW_INPUTS := flow/scripts/top_tile_views.tcl \
	flow/tile/mlse_tile.sdc

TOP_SYNTH_INPUTS := $(TOP_RTL) \
	flow/top/sources.mk \
	flow/top/config.mk \
	flow/top/synth.mk \
	flow/top/canonicalize.tcl

TOP_FLOORPLAN_INPUTS := flow/top/floorplan.mk \
	flow/scripts/scan_swap.tcl \
	flow/scripts/top_tracks.tcl \
	flow/scripts/top_macros.tcl \
	flow/scripts/top_pdn.tcl \
	flow/scripts/top_pins.tcl

# Global placement and the resize step after it are stamped apart, so that a
# change to the resize step's scripts keeps the global placement. Both read
# place.mk.
TOP_PLACE_INPUTS := flow/top/place.mk \
	flow/scripts/top_global_place_pre.tcl \
	flow/scripts/top_regions.tcl \
	flow/scripts/top_global_place_post.tcl \
	flow/scripts/top_store_blockages.tcl \
	flow/scripts/scan_stitch.tcl \
	flow/scripts/place_checks.tcl \
	flow/scripts/top_place_checks.tcl

TOP_RESIZE_INPUTS := flow/top/place.mk \
	flow/scripts/scan_enable_tree.tcl \
	flow/scripts/top_resize_pre.tcl \
	flow/scripts/fanout_tree.tcl \
	flow/scripts/vt_recovery.tcl \
	flow/scripts/estimate_spef.tcl

$(TOP_STAMPS)/views.sha: FORCE
	$(call content_stamp,$(TOP_VIEW_INPUTS))

$(TOP_STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(TOP_SYNTH_INPUTS),DONT_USE_CELLS=$(TOP_DONT_USE))

$(TOP_STAMPS)/sdc.sha: FORCE
	$(call content_stamp,flow/top/mlse_top.sdc)

$(TOP_STAMPS)/floorplan.sha: FORCE
	$(call content_stamp,$(TOP_FLOORPLAN_INPUTS))

$(TOP_STAMPS)/place.sha: FORCE
	$(call content_stamp,$(TOP_PLACE_INPUTS))

$(TOP_STAMPS)/resize.sha: FORCE
	$(call content_stamp,$(TOP_RESIZE_INPUTS))

$(TOP_STAMPS)/report.sha: FORCE
	$(call content_stamp,flow/scripts/top_place_report.tcl)

# TILE VIEWS
# The tile's abstract and one Liberty view a corner, each corner in its own
# session. The flow times with the slow and fast views, and sign-off also
# reads the typical one. They come from the placed tile until the routed one
# exists.
ABSTRACT_SOURCE   ?= 3_place
TILE_VIEW_ODB     := $(TILE_RESULTS)/$(ABSTRACT_SOURCE).odb
TOP_TILE_VIEWS    := $(TILE_VIEWS)/mlse_tile.lef $(TILE_VIEWS)/mlse_tile_SS.lib $(TILE_VIEWS)/mlse_tile_FF.lib
TOP_SIGNOFF_VIEWS := $(TOP_TILE_VIEWS) $(TILE_VIEWS)/mlse_tile_TT.lib

TILE_VIEW_RUN = VIEW_SOURCE=$(TILE_VIEW_ODB) \
	VIEW_SDC=$(CURDIR)/flow/tile/mlse_tile.sdc \
	VIEW_DIR=$(CURDIR)/$(TILE_VIEWS) \
	SDC_PORT_DRIVERS=0 \
	openroad -no_init -threads $(NUM_CORES) -exit $(CURDIR)/flow/scripts/top_tile_views.tcl

$(TILE_VIEWS)/mlse_tile_SS.lib $(TILE_VIEWS)/mlse_tile.lef &: $(TILE_VIEW_ODB) $(TOP_STAMPS)/views.sha
	@mkdir -p $(TILE_VIEWS) $(TOP_FLOW)
	VIEW_CORNER=SS VIEW_LEF=1 $(TILE_VIEW_RUN) > $(TOP_FLOW)/views_SS.log 2>&1

$(TILE_VIEWS)/mlse_tile_TT.lib $(TILE_VIEWS)/mlse_tile_FF.lib: $(TILE_VIEWS)/mlse_tile_%.lib: $(TILE_VIEW_ODB) $(TOP_STAMPS)/views.sha
	@mkdir -p $(TILE_VIEWS) $(TOP_FLOW)
	VIEW_CORNER=$* $(TILE_VIEW_RUN) > $(TOP_FLOW)/views_$*.log 2>&1

# SYNTHESIS
# Yosys needs only the tile's ports and the clock period, which the placed
# tile's views give. The database takes the routed tile's abstract and the
# SDC, so the whole top follows a tile whose views change in content, or new
# constraints.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/synth.sha | $(TOP_TILE_VIEWS)
	$(TOP_ORFS) TILE_TIMING_VIEWS=$(CURDIR)/$(TILE_VIEWS) do-yosys-canonicalize do-yosys

# A name in the SDC that matches nothing is only a warning in OpenSTA, so the log is searched for it.
$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_STAMPS)/tile_views.sha $(TOP_STAMPS)/sdc.sha
	$(TOP_ORFS) do-1_synth
	@if grep -E "WARNING STA-[0-9]+\] .*('[^']*' not found|no valid objects)" $(TOP_LOGS)/1_synth.log; then rm -f $@; exit 1; fi

# FLOORPLAN
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan.sha
	$(TOP_ORFS) do-floorplan

# PLACEMENT
$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.sha
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Synthesis maps for delay and takes SLVT everywhere. Once placed, every cell
# with 30 ps of setup slack to spare goes back to LVT or RVT, so that the
# repairs after the tree add SLVT only where a path needs it. The recovery
# reads the placement estimate as a SPEF written beforehand, since swapped
# cells lose their nets' estimated parasitics within a session.
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_STAMPS)/resize.sha
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp
	@mkdir -p $(TOP_FLOW)/place
	EST_ODB=$(TOP_RESULTS)/3_5_place_dp.odb EST_SPEF=$(CURDIR)/$(TOP_FLOW)/place/3_5_estimate.spef \
		EST_LIBS="$(TOP_REPORT_LIBS)" FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CURDIR)/flow/scripts/estimate_spef.tcl \
		> $(TOP_FLOW)/place/estimate_spef.log 2>&1 || { tail -n 20 $(TOP_FLOW)/place/estimate_spef.log; rm -f $@; exit 1; }
	VT_STAGE=early VT_ODB=$(TOP_RESULTS)/3_5_place_dp.odb VT_OUT_ODB=$(TOP_RESULTS)/3_place.odb \
		VT_SPEF=$(CURDIR)/$(TOP_FLOW)/place/3_5_estimate.spef \
		VT_SDC=$(CURDIR)/flow/top/mlse_top.sdc VT_MACRO_LIBS="$(TOP_STAGE_LIBS)" \
		VT_REPORT=$(CURDIR)/$(TOP_FLOW)/place/vt_recovery.rpt FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CURDIR)/flow/scripts/vt_recovery.tcl \
		> $(TOP_FLOW)/place/vt_recovery.log 2>&1 || { tail -n 20 $(TOP_FLOW)/place/vt_recovery.log; rm -f $@; exit 1; }
	$(TOP_ORFS) do-3_place.sdc

# REPORTS
$(TOP_FLOW)/place/timing.rpt: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/report.sha
	@mkdir -p $(@D)
	cd $(@D) && REPORT_ODB=$(TOP_RESULTS)/3_place.odb REPORT_SDC=$(CURDIR)/flow/top/mlse_top.sdc \
		REPORT_LIBS="$(TOP_REPORT_LIBS)" \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads $(NUM_CORES) -exit \
		$(CURDIR)/flow/scripts/top_place_report.tcl > report.log 2>&1

TOP_REPORT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
	$(CURDIR)/$(TILE_BACKEND_VIEWS)/mlse_tile_SS.lib

.PHONY: top-tile-views top-synth top-database top-floorplan top-gpl top-place top-report top-early

top-tile-views: $(TOP_SIGNOFF_VIEWS)

top-synth: $(TOP_RESULTS)/1_2_yosys.v

top-database: $(TOP_RESULTS)/1_synth.odb

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

top-gpl: $(TOP_RESULTS)/3_3_place_gp.odb

top-place: $(TOP_RESULTS)/3_place.odb

top-report: $(TOP_FLOW)/place/timing.rpt

# CI judges the database it placed, so the early check takes global placement unless told otherwise.
TOP_EARLY_ODB ?= $(TOP_RESULTS)/3_3_place_gp.odb

top-early: $(TOP_EARLY_ODB) $(TOP_SIGNOFF_VIEWS)
	signoff run signoff/mlse_top.toml -D tile_views=$(TILE_VIEWS) -j $(NUM_CORES) --early $(TOP_EARLY_ODB) --out $(TOP_FLOW)/early

# ==============================================================================
# TOP BACKEND
# ==============================================================================

# The abstract and timing views steer placement, the tree and routing. The
# tile's layout enters only at the merge, so a tile whose late leakage
# recovery changes only its layout reruns the top's finish alone.
TOP_ROUTED_TILE_VIEWS := $(TILE_BACKEND_VIEWS)/mlse_tile.lef \
	$(TILE_BACKEND_VIEWS)/mlse_tile_SS.lib \
	$(TILE_BACKEND_VIEWS)/mlse_tile_FF.lib \
	$(TILE_BACKEND_VIEWS)/mlse_tile_TT.lib
TOP_ROUTED_TILE_LAYOUT := $(TILE_BACKEND_VIEWS)/mlse_tile.gds

TOP_CTS_INPUTS := flow/top/cts.mk \
	flow/scripts/top_cts.tcl \
	flow/scripts/top_clock_tree.tcl \
	flow/scripts/top_clock_balance.tcl \
	flow/scripts/top_sram_clocks.tcl \
	flow/scripts/scan_reorder.tcl \
	flow/scripts/top_cts_repair.tcl

TOP_FINISH_INPUTS := flow/top/finish.mk \
	flow/scripts/tile_route_final.tcl

# The routed tile's views are stamped by content, so a tile that is rebuilt
# unchanged leaves the top alone.
$(TOP_STAMPS)/tile_views.sha: FORCE | $(TOP_ROUTED_TILE_VIEWS)
	$(call content_stamp,$(TOP_ROUTED_TILE_VIEWS))

$(TOP_STAMPS)/cts.sha: FORCE
	$(call content_stamp,$(TOP_CTS_INPUTS))

TOP_ROUTE_INPUTS := flow/top/route.mk \
	flow/scripts/top_global_route_pre.tcl \
	flow/scripts/top_global_route_post.tcl \
	flow/scripts/route_detours.tcl \
	flow/scripts/corner_timing.tcl

$(TOP_STAMPS)/route.sha: FORCE
	$(call content_stamp,$(TOP_ROUTE_INPUTS))

$(TOP_STAMPS)/finish.sha: FORCE
	$(call content_stamp,$(TOP_FINISH_INPUTS))

$(TOP_STAMPS)/tile_layout.sha: FORCE | $(TOP_ROUTED_TILE_LAYOUT)
	$(call content_stamp,$(TOP_ROUTED_TILE_LAYOUT))

$(TOP_STAMPS)/stage_report.sha: FORCE
	$(call content_stamp,flow/scripts/tile_route_report.tcl flow/scripts/corner_timing.tcl)

# CLOCK TREE
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.sha
	$(TOP_ORFS) do-cts

# ROUTING
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route.sha
	$(TOP_ORFS) do-5_1_grt

# The detailed route resumes from the router's last complete pass when a run
# of the stage was stopped (route_resumable.sh gives the rules).
$(TOP_STAMPS)/detail_route.sha: FORCE
	$(call content_stamp,flow/scripts/route_resumable.sh flow/scripts/route_resumable.tcl flow/scripts/route_cut_net.tcl flow/scripts/access_pins.tcl \
		flow/scripts/pin_escape.tcl)

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)/detail_route.sha
	flow/scripts/route_resumable.sh $(TOP_RESULTS) $(CURDIR)/flow/scripts/route_resumable.tcl $(TOP_ORFS)

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_2_route.odb
	$(TOP_ORFS) do-5_3_fillcell

# TIMING ECO
# Setup and then hold are repaired on the extracted routed database, where
# the estimates of the earlier stages no longer count. Only new and resized
# cells move. The repair and the route are stages of their own, so that a
# stopped route starts again from the repair's database (eco_route.sh). The
# flow's run target passes no exit status through, so each stage is judged
# by its output.

# 1 runs the timing ECO after the detailed route, 0 leaves it out.
TOP_ECO ?= 1
$(if $(filter-out 0 1,$(TOP_ECO)),$(error TOP_ECO is 0 or 1, not '$(TOP_ECO)'))

$(TOP_STAMPS)/eco.sha: FORCE
	$(call content_stamp,flow/scripts/eco_timing.tcl flow/scripts/eco_parasitics.tcl flow/scripts/extract_spef.tcl flow/scripts/corner_timing.tcl flow/top/cts.mk flow/top/mlse_top.sdc,\
		setup=$(TOP_ECO_SETUP_MARGIN) hold=$(TOP_ECO_HOLD_MARGIN) wires=$(TOP_ECO_WIRES) leftover=$(TOP_ECO_LEFTOVER_CELL))

# The ECO's two stages, for the flow's command $(1) with the results folder
# $(2), the SDC $(3) and the setup and hold margins $(4) and $(5) in ps.
# The tile's trial below runs the same recipes.
define eco_repair
rm -f $(2)/5_4_eco_grt.odb
$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco \
	ECO_INPUT=5_3_fillcell.odb ECO_INPUT_SDC=5_1_grt.sdc ECO_OUTPUT=5_4_eco_grt.odb \
	ECO_SDC=$(3) ECO_SETUP_MARGIN=$(4) ECO_HOLD_MARGIN=$(5) ECO_WIRES=$(TOP_ECO_WIRES) \
	ECO_LEFTOVER_CELL=$(TOP_ECO_LEFTOVER_CELL)
@test -f $(2)/5_4_eco_grt.odb || { echo "The timing ECO's repair wrote no database."; exit 1; }
endef

define eco_route
rm -f $(2)/5_route.odb
ECO_ROUTE_CUTS=$(TOP_ECO_ROUTE_CUTS) flow/scripts/eco_route.sh $(2) $(CURDIR)/flow/scripts/eco_route.tcl \
	$(1) ECO_INPUT_SDC=5_1_grt.sdc ECO_OUTPUT=5_route.odb ECO_SDC=$(3)
@test -f $(2)/5_route.odb || { echo "The timing ECO's route wrote no database."; exit 1; }
endef

$(TOP_RESULTS)/5_4_eco_grt.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_STAMPS)/eco.sha
	$(call eco_repair,$(TOP_ORFS),$(TOP_RESULTS),$(CURDIR)/flow/top/mlse_top.sdc,$(TOP_ECO_SETUP_MARGIN),$(TOP_ECO_HOLD_MARGIN))

# With TOP_ECO = 0 the routed and filled database goes to the finish as it
# is, as in the stock flow, so that the finish and sign-off's routed checks
# can run on a layout whose timing ECO has not ended. The stamp then names
# only the setting, since no ECO script runs.
ifeq ($(TOP_ECO),0)
$(TOP_STAMPS)/eco_route.sha: FORCE
	@mkdir -p $(@D)
	@echo 'eco=0' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_STAMPS)/eco_route.sha
	rm -f $@
	cp $(TOP_RESULTS)/5_3_fillcell.odb $@
	$(TOP_ORFS) do-5_route.sdc
else
$(TOP_STAMPS)/eco_route.sha: FORCE
	$(call content_stamp,flow/scripts/eco_route.sh flow/scripts/eco_route.tcl flow/scripts/route_cut_net.tcl flow/scripts/access_pins.tcl flow/scripts/eco_parasitics.tcl flow/scripts/extract_spef.tcl flow/scripts/corner_timing.tcl flow/top/mlse_top.sdc,\
		eco=1 restarts=$(TOP_ECO_ROUTE_CUTS))

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_4_eco_grt.odb $(TOP_STAMPS)/eco_route.sha
	$(call eco_route,$(TOP_ORFS),$(TOP_RESULTS),$(CURDIR)/flow/top/mlse_top.sdc)
	$(TOP_ORFS) do-5_route.sdc
endif

# Margins of the ECO, in ps: the extracted wires are sign-off's own, so a
# few ps cover the difference between the flow's timer and sign-off's.
TOP_ECO_SETUP_MARGIN ?= 5
TOP_ECO_HOLD_MARGIN  ?= 5
# all takes the wires off every signal net and routes the top again from
# its global route, as its first detailed route did; changed routes only
# the nets whose pins changed or moved, among the kept wires of the others.
# The router stops with DRT-1231 when a pin of a net in one of its routing
# windows has none of its access points inside that window. Top r25's route
# among kept wires stopped so five times in 75 minutes, on SE pins of SDFHx1
# flops, each stop costing a new start; no route of the top from its global
# route has stopped so.
TOP_ECO_WIRES        ?= all
$(if $(filter-out all changed,$(TOP_ECO_WIRES)),$(error TOP_ECO_WIRES is all or changed, not '$(TOP_ECO_WIRES)'))
# The hold buffer that each endpoint left by the hold repair takes; it must be
# one of the tree stage's HOLD_BUFFER_CELLS.
TOP_ECO_LEFTOVER_CELL ?= HB2xp67_ASAP7_75t_R
# Restarts of the ECO's route after a stop on a pin without an access point.
TOP_ECO_ROUTE_CUTS ?= 12

# TRIAL OF THE TIMING ECO ON THE TILE
# Both of the ECO's stages run on a copy of the routed tile, in a work
# folder of their own, with margins above the tile's own slack (+27.7 ps of
# setup and +13.6 ps of hold in tile route r3) so that the repair has cells
# to change. The tile's route takes minutes where the top's takes hours.
# The break starts the route stage from that repair with an SDC that does
# not exist: it must stop with the attempt's own error and cut no net.
ECO_TRIAL_WORK   ?= $(CURDIR)/build/eco_trial
ECO_TRIAL_SETUP  ?= 40
ECO_TRIAL_HOLD   ?= 20
eco_trial_results = $(1)/results/asap7/mlse_tile/base
# $(1) the trial's work folder, which takes the place of the tile's (the
# last setting on a make command line counts). The hold buffers are read
# from the top's tree stage (cts.mk), since the tile's flow sets none.
eco_trial_orfs = $(TILE_ORFS) WORK_HOME=$(1) \
	HOLD_BUFFER_CELLS='$(shell sed -n 's/^export HOLD_BUFFER_CELLS *= *//p' flow/top/cts.mk)'
ECO_TRIAL_ORFS    = $(call eco_trial_orfs,$(ECO_TRIAL_WORK))
ECO_TRIAL_RESULTS = $(call eco_trial_results,$(ECO_TRIAL_WORK))

.PHONY: eco-trial eco-trial-break
eco-trial: $(TILE_RESULTS)/5_route.odb
	rm -rf $(ECO_TRIAL_WORK)
	mkdir -p $(ECO_TRIAL_RESULTS)
	cp $(TILE_RESULTS)/5_3_fillcell.odb $(TILE_RESULTS)/5_1_grt.sdc $(ECO_TRIAL_RESULTS)
	$(call eco_repair,$(ECO_TRIAL_ORFS),$(ECO_TRIAL_RESULTS),$(CURDIR)/flow/tile/mlse_tile.sdc,$(ECO_TRIAL_SETUP),$(ECO_TRIAL_HOLD))
	$(call eco_route,$(ECO_TRIAL_ORFS),$(ECO_TRIAL_RESULTS),$(CURDIR)/flow/tile/mlse_tile.sdc)
	@grep -h "FLW-096[57]\|FLW-0923" $(ECO_TRIAL_WORK)/logs/asap7/mlse_tile/base/5_4_eco.log \
		$(ECO_TRIAL_WORK)/logs/asap7/mlse_tile/base/5_5_eco_route.log

eco-trial-break:
	@test -f $(ECO_TRIAL_RESULTS)/5_4_eco_grt.odb || { echo "Run make eco-trial first."; exit 1; }
	rm -rf $(ECO_TRIAL_WORK)_break
	mkdir -p $(call eco_trial_results,$(ECO_TRIAL_WORK)_break)
	cp $(ECO_TRIAL_RESULTS)/5_4_eco_grt.odb $(call eco_trial_results,$(ECO_TRIAL_WORK)_break)
	@if flow/scripts/eco_route.sh $(call eco_trial_results,$(ECO_TRIAL_WORK)_break) $(CURDIR)/flow/scripts/eco_route.tcl \
		$(call eco_trial_orfs,$(ECO_TRIAL_WORK)_break) ECO_INPUT_SDC=no_such.sdc ECO_OUTPUT=5_route.odb \
		ECO_SDC=$(CURDIR)/flow/tile/mlse_tile.sdc > $(ECO_TRIAL_WORK)_break/break.log 2>&1; then \
		echo "The ECO's route passed without an SDC."; exit 1; \
	elif ! grep -q "^eco_route: attempt 0 wrote no database and stopped on no pin without an access point" \
		$(ECO_TRIAL_WORK)_break/break.log || grep -q "FLW-0924\|FLW-0928" $(ECO_TRIAL_WORK)_break/break.log; then \
		tail -5 $(ECO_TRIAL_WORK)_break/break.log; echo "The ECO's route did not stop on the attempt's own error."; exit 1; \
	else \
		grep -A3 "^eco_route:" $(ECO_TRIAL_WORK)_break/break.log; \
	fi

# FINISH
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/finish.sha $(TOP_STAMPS)/tile_layout.sha
	$(TOP_ORFS) do-finish do-gds

# STAGE REPORTS
# Both corners, with the SRAMs' typical view at each and the routed tile's
# view of the corner.
TOP_STAGE_LIBS = $(foreach corner,SS FF,\
	$(corner) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
	$(corner) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
	$(corner) $(CURDIR)/$(TILE_BACKEND_VIEWS)/mlse_tile_$(corner).lib)

define top_stage_report
@mkdir -p $(@D)
cd $(@D) && REPORT_ODB=$(1) REPORT_SPEF=$(2) REPORT_SDC=$(CURDIR)/flow/top/mlse_top.sdc \
	REPORT_MACRO_LIBS="$(TOP_STAGE_LIBS)" \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads $(NUM_CORES) -exit \
	$(CURDIR)/flow/scripts/tile_route_report.tcl > report.log 2>&1
endef

$(TOP_FLOW)/cts/timing.rpt: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/stage_report.sha
	$(call top_stage_report,$(TOP_RESULTS)/4_cts.odb,)

$(TOP_FLOW)/grt/timing.rpt: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)/stage_report.sha
	$(call top_stage_report,$(TOP_RESULTS)/5_1_grt.odb,)

$(TOP_FLOW)/final/timing.rpt: $(TOP_RESULTS)/6_final.gds $(TOP_STAMPS)/stage_report.sha
	$(call top_stage_report,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef)

.PHONY: top-cts top-grt top-route top-eco-repair top-final

top-cts: $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW)/cts/timing.rpt

top-grt: $(TOP_RESULTS)/5_1_grt.odb

top-route: $(TOP_RESULTS)/5_route.odb

top-eco-repair: $(TOP_RESULTS)/5_4_eco_grt.odb

top-final: $(TOP_RESULTS)/6_final.gds $(TOP_FLOW)/final/timing.rpt

# BUMPS
# Sign-off's static drop takes its feed points from the bump model of the
# specification, on the M9 straps of the floorplan. The file is committed.
.PHONY: top-bumps
top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	BUMP_ODB=$< BUMP_TOML=signoff/mlse_top.bumps.toml \
		openroad -no_splash -exit flow/scripts/bump_sources.tcl

# CELLS SPREAD UNDER THE DETAILED ROUTE'S HOTSPOTS
# Run by hand between two runs of a stopped detailed route (route_spread.tcl
# gives the reason): the cells under the newest report's violations in the
# resume point get room, and the mark beside it has the resumed route run
# the router's pin access again. On r23 it made the spots worse (the
# densest 10 um square went from 258 violations to 1,969 after the next
# pass 5), so no route of the flow uses it.
TOP_SPREAD_SETTINGS = SPREAD_HALO=0.2 SPREAD_MARKERS=2 SPREAD_PADDING=4 SPREAD_DISPLACEMENT=10
.PHONY: top-route-spread
top-route-spread:
	@snaps=$(TOP_RESULTS)/5_2_route_snapshots; \
	report=$$(ls -t $(TOP_WORK)/reports/asap7/mlse_top/base/5_route_drc.rpt-*.rpt 2>/dev/null | head -1); \
	test -f $$snaps/resume.odb -a -n "$$report" || { echo "No resume point or router report to spread by."; exit 1; }; \
	$(TOP_SPREAD_SETTINGS) SPREAD_ODB=$$snaps/resume.odb SPREAD_DRC=$$report \
		openroad -no_init -no_splash -exit $(CURDIR)/flow/scripts/route_spread.tcl > $$snaps/spread.log 2>&1 \
		|| { cat $$snaps/spread.log; exit 1; }; \
	grep "FLW-09" $$snaps/spread.log; \
	echo "$$(basename $$report) on $$(cat $$snaps/resume.from)" >> $$snaps/spread.mark
