FLOW_HOME ?= /opt/orfs/flow
# Runs repeat exactly only at one thread count.
NUM_CORES := 8

.DEFAULT_GOAL := tile-place

.PHONY: FORCE clean

# A stamp holds the hashes of its inputs and is rewritten only when one of them
# changes, so a stage reruns on content and never on a touched date.
# A stamp holds the sums of a stage's input files, and after them the make
# settings (second argument) that the stage reads from the command line.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); $(if $(2),echo '$(strip $(2))';) } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ==============================================================================
# TILE
# ==============================================================================

include flow/tile/sources.mk

TILE_CONFIG  := $(CURDIR)/flow/tile/config.mk
TILE_WORK    := $(CURDIR)/build/tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/mlse_tile/base
TILE_LOGS    := $(TILE_WORK)/logs/asap7/mlse_tile/base
TILE_FLOW    := build/tile_flow
TILE_STAMPS  := $(TILE_FLOW)/stamps

# The platform sets DONT_USE_CELLS itself, so only the command line can add to it.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_CONFIG) \
	WORK_HOME=$(TILE_WORK) \
	FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(TILE_DONT_USE)'

# STAGE INPUTS
TILE_SYNTH_INPUTS := $(TILE_RTL) \
	flow/tile/sources.mk \
	flow/tile/config.mk \
	flow/tile/synth.mk \
	flow/tile/mlse_tile.sdc

TILE_FLOORPLAN_INPUTS := flow/tile/floorplan.mk \
	flow/scripts/tile_pins.tcl \
	flow/scripts/scan_swap.tcl \
	flow/scripts/tile_pdn.tcl

TILE_PLACE_INPUTS := flow/tile/place.mk \
	flow/scripts/scan_stitch.tcl \
	flow/scripts/place_checks.tcl \
	flow/scripts/scan_enable_tree.tcl

$(TILE_STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(TILE_SYNTH_INPUTS),DONT_USE_CELLS=$(TILE_DONT_USE))

$(TILE_STAMPS)/floorplan.sha: FORCE
	$(call content_stamp,$(TILE_FLOORPLAN_INPUTS))

$(TILE_STAMPS)/place.sha: FORCE
	$(call content_stamp,$(TILE_PLACE_INPUTS))

$(TILE_STAMPS)/report.sha: FORCE
	$(call content_stamp,flow/scripts/place_report.tcl)

# SYNTHESIS
# A name in the SDC that matches nothing is only a warning in OpenSTA, so the log is searched for it.
$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth.sha
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@if grep -E "WARNING STA-[0-9]+\] .*('[^']*' not found|no valid objects)" $(TILE_LOGS)/1_synth.log; then rm -f $@; exit 1; fi

# FLOORPLAN
$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_STAMPS)/floorplan.sha
	$(TILE_ORFS) do-floorplan

# PLACEMENT
$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_STAMPS)/place.sha
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# REPORTS
$(TILE_FLOW)/place/timing.rpt: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/report.sha
	@mkdir -p $(@D)
	cd $(@D) && REPORT_ODB=$(TILE_RESULTS)/3_place.odb REPORT_SDC=$(CURDIR)/flow/tile/mlse_tile.sdc \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads $(NUM_CORES) -exit \
		$(CURDIR)/flow/scripts/place_report.tcl > report.log 2>&1

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-report tile-early

tile-synth: $(TILE_RESULTS)/1_synth.odb

tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

tile-gpl: $(TILE_RESULTS)/3_3_place_gp.odb

tile-place: $(TILE_RESULTS)/3_place.odb

tile-report: $(TILE_FLOW)/place/timing.rpt

# CI judges the database it placed, so the early check takes global placement unless told otherwise.
TILE_EARLY_ODB ?= $(TILE_RESULTS)/3_3_place_gp.odb

tile-early: $(TILE_EARLY_ODB)
	signoff run signoff/mlse_tile.toml -j $(NUM_CORES) --early $(TILE_EARLY_ODB) --out $(TILE_FLOW)/early

# FLOORPLAN RULES
# The check must pass on the placed tile and fail on a copy with one pin moved.
TILE_CHECK_ODB ?= $(TILE_RESULTS)/3_3_place_gp.odb

define floorplan_rules
CHECK_LEVEL=$(1) CHECK_ODB=$(2) CHECK_CONFIG=$(3) $(4) \
	openroad -no_splash -exit flow/checks/floorplan_rules.tcl
endef

.PHONY: tile-check
tile-check: $(TILE_CHECK_ODB)
	@mkdir -p $(TILE_FLOW)/checks
	$(call floorplan_rules,tile,$(TILE_CHECK_ODB),flow/tile/floorplan.mk,) > $(TILE_FLOW)/checks/rules.log 2>&1 || \
		{ cat $(TILE_FLOW)/checks/rules.log; exit 1; }
	cat $(TILE_FLOW)/checks/rules.log
	@if $(call floorplan_rules,tile,$(TILE_CHECK_ODB),flow/tile/floorplan.mk,CHECK_BREAK=pin_side) \
		> $(TILE_FLOW)/checks/broken.log 2>&1; then \
		echo "The floorplan rules passed a tile with a pin on the wrong edge."; exit 1; \
	else \
		grep "^FAIL" $(TILE_FLOW)/checks/broken.log; \
	fi

# BACKEND
# Clock tree, routing, finish and the tile's views, with stamps and reports in
# a folder of their own.
TILE_BACKEND        := build/tile_backend
TILE_BACKEND_STAMPS := $(TILE_BACKEND)/stamps
TILE_BACKEND_VIEWS  := $(TILE_BACKEND)/views

TILE_CTS_INPUTS := flow/tile/cts.mk \
	flow/scripts/tile_cts.tcl \
	flow/scripts/tile_cts_repair.tcl

TILE_ROUTE_INPUTS := flow/tile/route.mk

TILE_FINISH_INPUTS := flow/tile/finish.mk \
	flow/scripts/tile_route_final.tcl \
	flow/scripts/vt_recovery.tcl \
	flow/scripts/final_outputs.tcl

TILE_BACKEND_VIEW_INPUTS := flow/scripts/tile_route_views.tcl \
	flow/tile/mlse_tile.sdc

$(TILE_BACKEND_STAMPS)/cts.sha: FORCE
	$(call content_stamp,$(TILE_CTS_INPUTS))

$(TILE_BACKEND_STAMPS)/route.sha: FORCE
	$(call content_stamp,$(TILE_ROUTE_INPUTS))

$(TILE_BACKEND_STAMPS)/finish.sha: FORCE
	$(call content_stamp,$(TILE_FINISH_INPUTS))

$(TILE_BACKEND_STAMPS)/views.sha: FORCE
	$(call content_stamp,$(TILE_BACKEND_VIEW_INPUTS))

$(TILE_BACKEND_STAMPS)/report.sha: FORCE
	$(call content_stamp,flow/scripts/tile_route_report.tcl flow/scripts/corner_timing.tcl)

# CLOCK TREE
$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_BACKEND_STAMPS)/cts.sha
	$(TILE_ORFS) do-cts

# ROUTING
$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_BACKEND_STAMPS)/route.sha
	$(TILE_ORFS) do-5_1_grt

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINISH
# Leakage recovery swaps cells to a higher Vt in place on the finished
# database, timed on its extracted SPEF. The netlist, SPEF and DEF are then
# written again from the recovered database, since KLayout streams the GDS from
# the DEF and the SPEF names each driver's cell. The database and SPEF as
# routed are kept as 6_final_unrecovered.*.
TILE_RECOVERY := $(TILE_BACKEND)/recovery

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb $(TILE_BACKEND_STAMPS)/finish.sha
	$(TILE_ORFS) do-finish
	cp $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final_unrecovered.odb
	cp $(TILE_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final_unrecovered.spef
	@mkdir -p $(TILE_RECOVERY)
	rm -f $(TILE_RESULTS)/6_final_recovered.odb
	VT_STAGE=late VT_ODB=$(TILE_RESULTS)/6_final_unrecovered.odb VT_SPEF=$(TILE_RESULTS)/6_final_unrecovered.spef \
		VT_SDC=$(CURDIR)/flow/tile/mlse_tile.sdc VT_OUT_ODB=$(TILE_RESULTS)/6_final_recovered.odb \
		VT_REPORT=$(CURDIR)/$(TILE_RECOVERY)/vt_recovery.rpt FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CURDIR)/flow/scripts/vt_recovery.tcl \
		> $(TILE_RECOVERY)/vt_recovery.log 2>&1 || { tail -n 20 $(TILE_RECOVERY)/vt_recovery.log; exit 1; }
	mv $(TILE_RESULTS)/6_final_recovered.odb $(TILE_RESULTS)/6_final.odb
	FINAL_ODB=$(TILE_RESULTS)/6_final.odb FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CURDIR)/flow/scripts/final_outputs.tcl \
		> $(TILE_RECOVERY)/final_outputs.log 2>&1 || { tail -n 20 $(TILE_RECOVERY)/final_outputs.log; exit 1; }
	$(TILE_ORFS) do-gds

# STAGE REPORTS
# Both corners, from the placement estimate after the tree and from the
# extracted SPEF after routing.
define tile_stage_report
@mkdir -p $(@D)
cd $(@D) && REPORT_ODB=$(1) REPORT_SPEF=$(2) REPORT_SDC=$(CURDIR)/flow/tile/mlse_tile.sdc \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads $(NUM_CORES) -exit \
	$(CURDIR)/flow/scripts/tile_route_report.tcl > report.log 2>&1
endef

$(TILE_BACKEND)/cts/timing.rpt: $(TILE_RESULTS)/4_cts.odb $(TILE_BACKEND_STAMPS)/report.sha
	$(call tile_stage_report,$(TILE_RESULTS)/4_cts.odb,)

$(TILE_BACKEND)/final/timing.rpt: $(TILE_RESULTS)/6_final.gds $(TILE_BACKEND_STAMPS)/report.sha
	$(call tile_stage_report,$(TILE_RESULTS)/6_final.odb,$(TILE_RESULTS)/6_final.spef)

# VIEWS
# One corner a session, so that the fast view keeps its own clock-to-output,
# and no port drivers, which write_timing_model would count into every arc.
TILE_BACKEND_VIEW_RUN = VIEW_ODB=$(TILE_RESULTS)/6_final.odb \
	VIEW_SPEF=$(TILE_RESULTS)/6_final.spef \
	VIEW_SDC=$(CURDIR)/flow/tile/mlse_tile.sdc \
	VIEW_DIR=$(CURDIR)/$(TILE_BACKEND_VIEWS) \
	SDC_PORT_DRIVERS=0 \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CURDIR)/flow/scripts/tile_route_views.tcl

$(TILE_BACKEND_VIEWS)/mlse_tile_SS.lib $(TILE_BACKEND_VIEWS)/mlse_tile.lef &: $(TILE_RESULTS)/6_final.gds $(TILE_BACKEND_STAMPS)/views.sha
	@mkdir -p $(@D)
	VIEW_CORNER=SS VIEW_LEF=1 $(TILE_BACKEND_VIEW_RUN) > $(@D)/views_SS.log 2>&1

$(TILE_BACKEND_VIEWS)/mlse_tile_FF.lib: $(TILE_RESULTS)/6_final.gds $(TILE_BACKEND_STAMPS)/views.sha
	@mkdir -p $(@D)
	VIEW_CORNER=FF $(TILE_BACKEND_VIEW_RUN) > $(@D)/views_FF.log 2>&1

# The top's sign-off also times the typical corner.
$(TILE_BACKEND_VIEWS)/mlse_tile_TT.lib: $(TILE_RESULTS)/6_final.gds $(TILE_BACKEND_STAMPS)/views.sha
	@mkdir -p $(@D)
	VIEW_CORNER=TT $(TILE_BACKEND_VIEW_RUN) > $(@D)/views_TT.log 2>&1

$(TILE_BACKEND_VIEWS)/mlse_tile.gds: $(TILE_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

.PHONY: tile-cts tile-grt tile-route tile-final tile-views

tile-cts: $(TILE_RESULTS)/4_cts.odb $(TILE_BACKEND)/cts/timing.rpt

tile-grt: $(TILE_RESULTS)/5_1_grt.odb

tile-route: $(TILE_RESULTS)/5_route.odb

tile-final: $(TILE_RESULTS)/6_final.gds $(TILE_BACKEND)/final/timing.rpt

tile-views: $(TILE_BACKEND_VIEWS)/mlse_tile.lef \
	$(TILE_BACKEND_VIEWS)/mlse_tile_SS.lib \
	$(TILE_BACKEND_VIEWS)/mlse_tile_FF.lib \
	$(TILE_BACKEND_VIEWS)/mlse_tile_TT.lib \
	$(TILE_BACKEND_VIEWS)/mlse_tile.gds

# ==============================================================================
# TOP
# ==============================================================================

include flow/top/top.mk

# TOP FLOORPLAN RULES
# The top's check takes the placed band, whose cells the rule counts, and must
# fail on a copy with a row against a macro.
TOP_CHECK_ODB ?= $(TOP_RESULTS)/3_place.odb

.PHONY: top-check
top-check: $(TOP_CHECK_ODB)
	@mkdir -p $(TOP_FLOW)/checks
	$(call floorplan_rules,top,$(TOP_CHECK_ODB),flow/top/floorplan.mk,) > $(TOP_FLOW)/checks/rules.log 2>&1 || \
		{ cat $(TOP_FLOW)/checks/rules.log; exit 1; }
	cat $(TOP_FLOW)/checks/rules.log
	@if $(call floorplan_rules,top,$(TOP_CHECK_ODB),flow/top/floorplan.mk,CHECK_BREAK=keepout) \
		> $(TOP_FLOW)/checks/broken.log 2>&1; then \
		echo "The floorplan rules passed a top with a row against a macro."; exit 1; \
	else \
		grep "^FAIL" $(TOP_FLOW)/checks/broken.log; \
	fi

# ==============================================================================
# SCAN AND RESET CHECKS
# ==============================================================================

# SCAN SHIFT
# The chains are traced in the tile's database, and its scan cone is shifted
# with the kit's cell models (SCAN_NETLIST=netlist takes the whole netlist, about
# ten minutes). The break swaps two SI pins after the trace and must fail.
SCAN_ODB     ?= $(TILE_RESULTS)/3_place.odb
SCAN_NETLIST ?= cone
SCAN_WORK    := build/checks_scan

.PHONY: tile-scan-sim tile-scan-break

tile-scan-sim:
	FLOW_HOME=$(FLOW_HOME) flow/checks/scan_shift.sh $(SCAN_WORK)/tile $(SCAN_ODB) $(SCAN_NETLIST)

tile-scan-break:
	@if FLOW_HOME=$(FLOW_HOME) SCAN_BREAK=si_swap flow/checks/scan_shift.sh $(SCAN_WORK)/tile_break $(SCAN_ODB) $(SCAN_NETLIST); then \
		echo "The scan shift passed a netlist with two SI pins swapped."; exit 1; \
	else \
		grep "^FAIL: .* scan chains do not shift" $(SCAN_WORK)/tile_break/sim.log; \
	fi

# The top shifts the band's chains with each tile replaced by a stand-in of
# the chains traced in the tile's database. The tiles' own cells are shifted
# by tile-scan-sim. The break swaps two SI pins on the first band chain.
TOP_SCAN_ODB      ?= $(TOP_RESULTS)/3_place.odb
TOP_SCAN_TILE_ODB ?= $(firstword $(wildcard $(TILE_RESULTS)/6_final.odb) $(TILE_RESULTS)/3_place.odb)

.PHONY: top-scan-sim top-scan-break

top-scan-sim:
	FLOW_HOME=$(FLOW_HOME) flow/checks/scan_shift.sh $(SCAN_WORK)/top $(TOP_SCAN_ODB) cone $(TOP_SCAN_TILE_ODB)

top-scan-break:
	@if FLOW_HOME=$(FLOW_HOME) SCAN_BREAK=si_swap flow/checks/scan_shift.sh $(SCAN_WORK)/top_break $(TOP_SCAN_ODB) cone $(TOP_SCAN_TILE_ODB); then \
		echo "The top scan shift passed a netlist with two SI pins swapped."; exit 1; \
	else \
		grep "^FAIL: .* scan chains do not shift" $(SCAN_WORK)/top_break/sim.log; \
	fi

# RESET X CHECK
# The RTL starts with every register unknown, and a second top run starts the
# ring's request at 1 with known settings in its hold register. The top's
# outputs are checked from the fourth cycle of rst_n, where the band's reset
# copies have acted, and the tile's from the third. A valid output word must
# hold no unknown bit, and the commit and its copies must be known, because
# Icarus hides an unknown commit. Each break must fail for its own reason: a
# one-cycle reset leaves part of the output delay line unknown, and without
# the core's wait for ring_rst_n the commit is unknown from the unknown start
# and copies the tiles' unknown hold registers from the request start. A tile
# commit before any ring load must fail on its words.
XCHECK_WORK := build/checks_x

.PHONY: reset-xcheck reset-xcheck-break

reset-xcheck:
	FLOW_HOME=$(FLOW_HOME) flow/checks/reset_xcheck.sh $(XCHECK_WORK)/pass mlse_top
	FLOW_HOME=$(FLOW_HOME) flow/checks/reset_xcheck.sh $(XCHECK_WORK)/pass_request mlse_top +power_up_request
	FLOW_HOME=$(FLOW_HOME) flow/checks/reset_xcheck.sh $(XCHECK_WORK)/pass mlse_tile

reset-xcheck-break:
	@if FLOW_HOME=$(FLOW_HOME) flow/checks/reset_xcheck.sh $(XCHECK_WORK)/break mlse_top +reset_cycles=1; then \
		echo "The reset check passed a one-cycle reset."; exit 1; \
	else \
		grep -m 3 "^FAIL cycle" $(XCHECK_WORK)/break/mlse_top.log; \
	fi
	@if XCHECK_BREAK=ring_reset_wait FLOW_HOME=$(FLOW_HOME) flow/checks/reset_xcheck.sh $(XCHECK_WORK)/break_commit mlse_top; then \
		echo "The reset check passed a commit that is unknown after the reset."; exit 1; \
	else \
		grep -m 3 "^FAIL cycle .*commit.* unknown" $(XCHECK_WORK)/break_commit/mlse_top.log; \
	fi
	@if XCHECK_BREAK=ring_reset_wait FLOW_HOME=$(FLOW_HOME) flow/checks/reset_xcheck.sh $(XCHECK_WORK)/break_request mlse_top +power_up_request; then \
		echo "The reset check passed a power-up request committed during the ring reset."; exit 1; \
	else \
		grep -m 3 "^FAIL cycle .*: dec_data has unknown bits" $(XCHECK_WORK)/break_request/mlse_top.log; \
	fi
	@if FLOW_HOME=$(FLOW_HOME) flow/checks/reset_xcheck.sh $(XCHECK_WORK)/break_tile mlse_tile +commit_before_load; then \
		echo "The reset check passed a tile commit before any ring load."; exit 1; \
	else \
		grep -m 3 "^FAIL cycle .*: dw_data has unknown bits" $(XCHECK_WORK)/break_tile/mlse_tile.log; \
	fi

# RESET RANDOM START
# The top bench runs test=resets and test=powerup with every register and
# unassigned bit at its own random value from the run's seed, at seeds 1 to
# 100 (RANDOM_SEEDS) and ring_clk periods of 1.882, 10, 30 and 100 ns. The
# kit's clock gate model works only through its timing checks, which
# Verilator drops, so the check builds its own. The break starts the ring out
# of reset with its request at 1 over random settings and takes the core's
# wait for ring_rst_n away until the port first rises, and every run must
# fail on output word 0, which follows the random settings. It runs at 10 ns
# and above only, because at 1.882 ns the ring reset clears the request
# before the core is awake.
RANDOM_WORK  := build/checks_random
RANDOM_SEEDS ?=

.PHONY: reset-random reset-random-break

reset-random:
	@mkdir -p $(RANDOM_WORK)
	@flow/checks/random_start.sh $(RANDOM_WORK)/pass $(RANDOM_SEEDS) > $(RANDOM_WORK)/pass.log 2>&1; status=$$?; \
		grep -v "^PASS " $(RANDOM_WORK)/pass.log; exit $$status

reset-random-break:
	@mkdir -p $(RANDOM_WORK)
	@if RANDOM_BREAK=request_start RANDOM_RING_PERIODS="10 30 100" flow/checks/random_start.sh $(RANDOM_WORK)/break 1 2 3 4 \
		> $(RANDOM_WORK)/break.log 2>&1; then \
		echo "The random-start check passed a power-up request committed during the ring reset."; exit 1; \
	elif ! grep -q "^FAIL: [0-9]* of [0-9]* runs" $(RANDOM_WORK)/break.log || grep "^\(PASS\|FAIL\) " $(RANDOM_WORK)/break.log | \
		grep -v "^FAIL .*: ERROR cycle .*: output word 0 .* decisions differ"; then \
		tail -3 $(RANDOM_WORK)/break.log; echo "The random-start break did not fail every run on its first output words."; exit 1; \
	else \
		grep -m 3 "^FAIL " $(RANDOM_WORK)/break.log; grep "^FAIL: " $(RANDOM_WORK)/break.log; \
	fi

# ==============================================================================
# TIMING AND LAYOUT CHECKS
# ==============================================================================

CHECKS_WORK      := build/checks_own
CHECKS_TILE_ODB  ?= $(TILE_RESULTS)/6_final.odb
CHECKS_TOP_ODB   ?= $(TOP_RESULTS)/6_final.odb
CHECKS_TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef
CHECKS_TOP_SPEF  ?= $(TOP_RESULTS)/6_final.spef

# A check writes a log, and its summary is shown with the check's own status.
define check_run
@mkdir -p $(dir $(2))
@$(1) > $(2) 2>&1; status=$$?; sed -n '/^\(PASS\|FAIL\)/,$$p' $(2); exit $$status
endef

# A break must fail.
define check_break
@mkdir -p $(dir $(2))
@if $(1) > $(2) 2>&1; then echo "$(strip $(3))"; exit 1; else grep "^FAIL" $(2); fi
endef

# FLAT TIMING
# Both netlists, and every tile's SPEF under its instance, one mode and corner
# a session. A top session held 12.5 GB with estimated SPEFs, and the routed
# ones are larger. FLAT_LEVEL=tile times the tile alone.
FLAT_LEVEL ?= top
FLAT_RUNS  := $(addprefix flat-timing-,func_SS func_FF shift_SS shift_FF)

.PHONY: flat-timing flat-timing-break $(FLAT_RUNS)

flat-timing: $(FLAT_RUNS)

$(FLAT_RUNS): flat-timing-%:
	FLOW_HOME=$(FLOW_HOME) flow/checks/flat_timing.sh $(CHECKS_WORK)/flat/$(FLAT_LEVEL)_$* $(FLAT_LEVEL) $(subst _, ,$*)

flat-timing-break:
	$(call check_break,CHECK_BREAK=spef FLOW_HOME=$(FLOW_HOME) flow/checks/flat_timing.sh \
		$(CHECKS_WORK)/flat/$(FLAT_LEVEL)_break $(FLAT_LEVEL) func SS,$(CHECKS_WORK)/flat/$(FLAT_LEVEL)_break.log,\
		Flat timing passed with a tile SPEF left out.)

# THRESHOLD VOLTAGE MIX
define vt_mix
CHECK_LEVEL=$(1) CHECK_ODB=$(2) $(3) openroad -no_splash -threads 1 -exit flow/checks/vt_mix.tcl
endef

.PHONY: vt-mix vt-mix-break

vt-mix:
	$(call check_run,$(call vt_mix,tile,$(CHECKS_TILE_ODB),),$(CHECKS_WORK)/vt/tile.log)
	$(call check_run,$(call vt_mix,top,$(CHECKS_TOP_ODB),),$(CHECKS_WORK)/vt/top.log)

vt-mix-break:
	$(call check_break,$(call vt_mix,tile,$(CHECKS_TILE_ODB),CHECK_BREAK=rvt_floor),$(CHECKS_WORK)/vt/break.log,\
		The Vt mix passed an RVT floor above 100%.)

# RESERVED M7 TRACKS
define reserved_tracks
CHECK_ODB=$(1) $(2) openroad -no_splash -threads 1 -exit flow/checks/reserved_tracks.tcl
endef

.PHONY: reserved-tracks reserved-tracks-break

reserved-tracks:
	$(call check_run,$(call reserved_tracks,$(CHECKS_TOP_ODB),CHECK_ROUTED=$(if $(findstring 6_final,$(CHECKS_TOP_ODB)),1,0)),\
		$(CHECKS_WORK)/tracks/top.log)

reserved-tracks-break:
	$(call check_break,$(call reserved_tracks,$(CHECKS_TOP_ODB),CHECK_BREAK=wire),$(CHECKS_WORK)/tracks/break.log,\
		The reserved track check passed an M7 wire on a reserved track.)

# CLOCK SUMMARY
# The top reads the SRAMs' typical view and the routed tile's view at each
# corner. An empty CHECKS_*_SPEF times a placed or clock-tree database by the
# placement estimate.
define clock_summary
FLOW_HOME=$(FLOW_HOME) CHECK_LEVEL=$(1) CHECK_ODB=$(2) CHECK_SPEF=$(3) \
	CHECK_SDC=flow/$(1)/mlse_$(1).sdc CHECK_LIMITS=signoff/mlse_$(1).limits.toml $(4) \
	openroad -no_splash -threads 2 -exit flow/checks/clock_summary.tcl
endef

.PHONY: clock-summary clock-summary-break

clock-summary:
	$(call check_run,$(call clock_summary,tile,$(CHECKS_TILE_ODB),$(CHECKS_TILE_SPEF),),$(CHECKS_WORK)/clocks/tile.log)
	$(call check_run,$(call clock_summary,top,$(CHECKS_TOP_ODB),$(CHECKS_TOP_SPEF),CHECK_MACRO_LIBS="$(TOP_STAGE_LIBS)"),\
		$(CHECKS_WORK)/clocks/top.log)

clock-summary-break:
	$(call check_break,$(call clock_summary,tile,$(CHECKS_TILE_ODB),$(CHECKS_TILE_SPEF),CHECK_BREAK=skew),\
		$(CHECKS_WORK)/clocks/break.log,The clock summary passed a skew limit of 1 ps.)
	$(call check_break,$(call clock_summary,tile,$(CHECKS_TILE_ODB),$(CHECKS_TILE_SPEF),CHECK_BREAK=targets),\
		$(CHECKS_WORK)/clocks/break_targets.log,The clock summary passed a latency target of 100 ps.)

# ==============================================================================
# SIGN-OFF
# ==============================================================================

# Both levels from a clean checkout to GDS, then the whole sign-off run of each
# level and the project's own checks. RECORD=--record renews runs/signoff.csv.
# Each part runs even when another has failed (make -k), so that a failed
# check at one level leaves the other level's sign-off run; the target still
# ends with an error if any part failed.
SIGNOFF_OUT := build/signoff
RECORD ?=

.PHONY: signoff signoff-tile signoff-top own-checks

signoff-tile: tile-final tile-views
	signoff run signoff/mlse_tile.toml -j $(NUM_CORES) $(RECORD) --out $(SIGNOFF_OUT)/mlse_tile

signoff-top: top-final
	signoff run signoff/mlse_top.toml -j $(NUM_CORES) $(RECORD) --out $(SIGNOFF_OUT)/mlse_top

own-checks: tile-check top-check tile-scan-sim tile-scan-break top-scan-sim top-scan-break reset-xcheck reset-xcheck-break \
	reset-random reset-random-break flat-timing flat-timing-break vt-mix vt-mix-break reserved-tracks reserved-tracks-break \
	clock-summary clock-summary-break

signoff:
	$(MAKE) -k signoff-tile signoff-top own-checks

include flow/handoff.mk

# ==============================================================================
# CLEAN
# ==============================================================================

clean:
	rm -rf $(TILE_WORK) $(TILE_FLOW) $(TILE_BACKEND) $(TOP_WORK) $(TOP_FLOW) $(TILE_VIEWS) $(CHECKS_WORK) $(SCAN_WORK) $(XCHECK_WORK) $(RANDOM_WORK) $(HANDOFF)
