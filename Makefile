# PFS scan engine: flow, test and sign-off targets

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
# Thread counts of each level's runs, pinned, since the detailed router's result follows them. Both levels
# route side by side within 48 GB.
NUM_CORES ?= 8
NUM_CORES_pfs_lane ?= 6
NUM_CORES_pfs_engine ?= 7
# The lane's detailed route runs on more threads, beside the top's tree.
NUM_CORES_pfs_lane_route ?= 10
# The lane ECO routes beside the top's detailed route.
NUM_CORES_pfs_lane_eco ?= 6
# The lane's kit ECO routes the whole lane again, alone on the machine (its detailed route holds about 30 GB).
NUM_CORES_pfs_lane_kit_eco ?= 12
# The top's detailed route runs once the lane's route is done.
NUM_CORES_pfs_engine_route ?= 11
# The top's detailed route stops after 30 passes: its fourth build (engine_route_4) reached its last 5 violations by
# about the 21st pass and changed nothing in the 40 passes after it.
ENGINE_ROUTE_PASSES ?= 30
# The top's kit ECO routes the whole top again, alone on the machine, on the route's thread count.
NUM_CORES_pfs_engine_kit_eco ?= 11
BUILD ?= build
# The top's frozen database (see the kit ECO below)
ENGINE_FROZEN_VARIANT ?= timing_eco

.PHONY: all test ci-flow signoff
all: lane-place

# ORFS for one level
# DONT_USE_CELLS goes on the command line, since the platform overwrites it. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

pfs_lane_rtl = rtl/pfs_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) rtl/pfs_lane.sv
pfs_engine_rtl = $(pfs_lane_rtl) $(sort $(wildcard rtl/merge/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/pfs_engine.sv

orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(NUM_CORES_$(1)) \
  DONT_USE_CELLS='$(DONT_USE)' VERILOG_FILES='$($(1)_rtl)' PFS_LANE_VIEWS=$(BUILD)/pfs_lane/views

results = $(BUILD)/$(1)/results/asap7/$(1)/base

# Stage inputs
# A stage runs again when the hash of its inputs, and of the stage before it, changes. File dates don't count.
pfs_lane_synth_files = $(pfs_lane_rtl) constraints/pfs_lane.*.sdc flow/pfs_lane/flow.sdc flow/pfs_lane/config.mk flow/common/asap7.mk
pfs_lane_floorplan_files = flow/common/scan.tcl flow/pfs_lane/floorplan.tcl flow/pfs_lane/pins.tcl flow/pfs_lane/pdn.tcl flow/pfs_lane/setup.tcl
pfs_lane_place_files = flow/pfs_lane/place.tcl flow/common/report.tcl
pfs_lane_views_files = flow/pfs_lane/views.tcl flow/pfs_lane/ocv_margin.tcl constraints/pfs_engine.common.sdc
pfs_lane_cts_files = flow/common/pre_cts.tcl flow/common/cts.tcl
pfs_lane_route_files = flow/pfs_lane/pre_route.tcl flow/common/global_route.tcl flow/common/eco.tcl flow/pfs_lane/global_route.tcl flow/pfs_lane/cells.tcl
pfs_lane_final_files =
pfs_lane_eco_files = flow/common/eco.tcl flow/pfs_lane/cells.tcl flow/pfs_lane/eco.tcl flow/pfs_lane/eco_vt.tcl
pfs_engine_synth_files = $(pfs_engine_rtl) constraints/pfs_engine.*.sdc flow/pfs_engine/flow.sdc flow/pfs_engine/synth.tcl \
  flow/pfs_engine/config.mk flow/common/asap7.mk
# The lane's abstract fixes the floorplan. Every stage of the top reads the views of the finished lane, and the
# top's tree is balanced to their insertion delay. The interim views of the lane after its tree (lane-cts-views)
# put the lane's insertion about 40 ps later than the routed lane's, so a top balanced to them loses that much
# hold at the lane edges on the final views; they remain for an early look at the top's floorplan only.
ENGINE_LANE_VIEWS ?= $(BUILD)/pfs_lane/views
ENGINE_FINAL_VIEWS ?= $(BUILD)/pfs_lane/views
pfs_engine_floorplan_files = $(ENGINE_LANE_VIEWS)/pfs_lane.lef flow/common/scan.tcl flow/pfs_engine/floorplan.tcl \
  flow/pfs_engine/pins.tcl flow/pfs_engine/pdn.tcl flow/pfs_engine/setup.tcl flow/pfs_engine/ports.tcl \
  flow/pfs_engine/port_strips.tcl flow/pfs_engine/spine_strips.tcl
pfs_engine_place_files = flow/pfs_engine/place.tcl flow/common/report.tcl
pfs_engine_cts_files = flow/common/pre_cts.tcl flow/common/cts.tcl flow/pfs_engine/pre_cts.tcl flow/pfs_engine/cts.tcl \
  flow/pfs_engine/clock.tcl
pfs_engine_route_files = flow/pfs_engine/pre_route.tcl flow/pfs_engine/global_route.tcl flow/pfs_engine/clock.tcl flow/pfs_engine/hold.tcl \
  flow/common/eco.tcl
pfs_engine_eco_files = $(ENGINE_FINAL_VIEWS)/pfs_lane_*.lib flow/common/eco.tcl flow/pfs_engine/eco.tcl flow/pfs_engine/clock.tcl \
  flow/pfs_engine/ports.tcl scripts/spef_without_nets.py
ENGINE_LANE_GDS ?= $(BUILD)/pfs_lane/results/asap7/pfs_lane/timing_eco/6_final.gds
pfs_engine_final_files = $(ENGINE_LANE_GDS) $(ENGINE_FINAL_VIEWS)/pfs_lane.lef $(ENGINE_FINAL_VIEWS)/pfs_lane_*.lib

hash_of = $(shell { echo '$(1)'; cat $(sort $(wildcard $(2))) /dev/null; } | sha256sum | cut -c1-16)
define stage_hashes
$(1)_synth_hash := $$(call hash_of,$(DONT_USE),$$($(1)_synth_files))
$(1)_floorplan_hash := $$(call hash_of,$$($(1)_synth_hash),$$($(1)_floorplan_files))
$(1)_place_hash := $$(call hash_of,$$($(1)_floorplan_hash),$$($(1)_place_files))
$(1)_global_place_hash := $$($(1)_place_hash)
$(1)_views_hash := $$(call hash_of,$$($(1)_place_hash),$$($(1)_views_files))
$(1)_cts_hash := $$(call hash_of,$$($(1)_place_hash),$$($(1)_cts_files))
$(1)_route_hash := $$(call hash_of,$$($(1)_cts_hash),$$($(1)_route_files))
$(1)_final_hash := $$(call hash_of,$$($(1)_route_hash),$$($(1)_final_files))
endef
$(eval $(call stage_hashes,pfs_lane))
$(eval $(call stage_hashes,pfs_engine))

# Run commands for one stage of a level, unless its stamp holds the current hash
# $(1) level, $(2) stage, $(3) commands
run_stage = @stamp=$(BUILD)/$(1)/stamps/$(2); \
  if [ "$$(cat $$stamp 2>/dev/null)" = "$($(1)_$(2)_hash)" ]; then \
    echo "$(1) $(2) is up to date"; \
  else \
    rm -f $$stamp && mkdir -p $(BUILD)/$(1)/stamps && \
    $(3) && \
    echo $($(1)_$(2)_hash) > $$stamp; \
  fi

# Lane partition
.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-views lane-cts-views lane-cts lane-route lane-final lane-eco
lane-synth:
	$(call run_stage,pfs_lane,synth,$(call orfs,pfs_lane) do-yosys-canonicalize do-yosys do-1_synth)
lane-floorplan: lane-synth
	$(call run_stage,pfs_lane,floorplan,$(call orfs,pfs_lane) do-floorplan)
lane-global-place: lane-floorplan
	$(call run_stage,pfs_lane,global_place,$(call orfs,pfs_lane) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
lane-place: lane-global-place
	$(call run_stage,pfs_lane,place,$(call orfs,pfs_lane) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
lane-cts: lane-place
	$(call run_stage,pfs_lane,cts,$(call orfs,pfs_lane) PRE_CTS_TCL=flow/common/pre_cts.tcl do-cts)
# The stage's own repair skips hold, which global_route.tcl repairs after it to the 10 ps margin; the lane's
# own part then moves far clock pins and buffers the scan outputs before the detailed route.
lane-route: lane-cts
	$(call run_stage,pfs_lane,route,$(call orfs,pfs_lane) NUM_CORES=$(NUM_CORES_pfs_lane_route) HOLD_SLACK_MARGIN=-100 PFS_HOLD_MARGIN=10 \
	  PRE_GLOBAL_ROUTE_TCL=flow/pfs_lane/pre_route.tcl POST_GLOBAL_ROUTE_TCL=flow/pfs_lane/global_route.tcl do-route)
lane-final: lane-route
	$(call run_stage,pfs_lane,final,$(call orfs,pfs_lane) do-finish do-gds)

# ECO on the routed lane, written as its own flow variant
# First the cells that the threshold-voltage swaps cannot give (eco.tcl: scan output port buffers, a far clock pin
# moved to a nearer leaf), where the extracted lane still calls for them after the same edits before its detailed
# route, routed over the old wires and extracted; then the swaps
# on the extracted lane (eco_vt.tcl), which need no new placement or routing.
lane_eco_results = $(BUILD)/pfs_lane/results/asap7/pfs_lane/timing_eco
pfs_lane_eco_hash := $(call hash_of,$(pfs_lane_final_hash),$(pfs_lane_eco_files))
pfs_lane_views_hash := $(call hash_of,$(pfs_lane_eco_hash),$(pfs_lane_views_files))
lane-eco: lane-final
	$(call run_stage,pfs_lane,eco,mkdir -p $(lane_eco_results) && \
	  cp $(call results,pfs_lane)/6_final.sdc $(lane_eco_results)/6_1_fill.sdc && \
	  $(call orfs,pfs_lane) NUM_CORES=$(NUM_CORES_pfs_lane_eco) FLOW_VARIANT=timing_eco run \
	    RUN_SCRIPT=flow/pfs_lane/eco.tcl RUN_LOG_NAME_STEM=eco PFS_ECO_FROM=$(call results,pfs_lane) \
	    PFS_ECO_TO=$(lane_eco_results) && \
	  $(call orfs,pfs_lane) FLOW_VARIANT=timing_eco do-6_report && \
	  $(call orfs,pfs_lane) FLOW_VARIANT=timing_eco run RUN_SCRIPT=flow/pfs_lane/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt \
	    PFS_ECO_TO=$(lane_eco_results) && \
	  $(call orfs,pfs_lane) FLOW_VARIANT=timing_eco do-6_report do-gds)

# Lane views for the top, from the lane after its timing ECO and its extracted parasitics, one corner to a session
# The platform names no typical list for CORNERS, so the typical corner gets one here.
# $(1) corner, $(2) folder, $(3) database, $(4) parasitics (empty: placement estimates)
lane_view_session = $(call orfs,pfs_lane) run RUN_SCRIPT=flow/pfs_lane/views.tcl RUN_LOG_NAME_STEM=views_$(1) \
  CORNERS=$(1) TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' PFS_VIEWS=$(2) \
  PFS_VIEWS_ODB=$(3) PFS_VIEWS_SPEF=$(4)
# The three sessions run side by side, since the slow and fast ones also measure the lane OCV per input.
lane_views_of = mkdir -p $(1) && { $(call lane_view_session,slow,$(1),$(2),$(3)) & slow=$$!; \
  $(call lane_view_session,typ,$(1),$(2),$(3)) & typ=$$!; $(call lane_view_session,fast,$(1),$(2),$(3)) & fast=$$!; \
  wait $$slow; slow_status=$$?; wait $$typ; typ_status=$$?; wait $$fast; fast_status=$$?; \
  [ $$slow_status$$typ_status$$fast_status = 000 ]; }
lane-views: lane-eco
	$(call run_stage,pfs_lane,views,$(call lane_views_of,$(BUILD)/pfs_lane/views,$(lane_eco_results)/6_final.odb,$(lane_eco_results)/6_final.spef))

# Interim lane views from the lane after its tree, on placement estimates, so that the top is floorplanned,
# placed, given its tree and routed while the lane is routed. The abstract covers every layer that the lane
# occupies, which the tree already does, so it is the final one; the interim timing views put the lane's
# insertion about 40 ps later than the routed lane's, which the top's ECO takes up from the final views.
pfs_lane_cts_views_hash := $(call hash_of,$(pfs_lane_cts_hash),$(pfs_lane_views_files))
lane-cts-views: lane-cts
	$(call run_stage,pfs_lane,cts_views,$(call lane_views_of,$(BUILD)/pfs_lane/views_cts,$(call results,pfs_lane)/4_cts.odb,))

# Late kit update, taken as an ECO on the frozen databases
# scripts/kit_update.py derives the banned masters and the raised wire capacitance from the installed kit into
# $(KIT) on every run. Each level's ECO reads its frozen database and writes the kit_eco flow variant: the frozen
# database is first extracted with the raised rules, flow/common/kit_eco.tcl replaces the banned cells, repairs on
# the raised parasitics and routes what changed, and every session estimates wires with the raised values.
KIT = $(BUILD)/kit
.PHONY: kit-update
kit-update:
	python3 scripts/kit_update.py --out $(KIT)

# $(1) level, $(2) its ORFS command, $(3) corner, $(4) typical Liberty of its macros, $(5) views folder, $(6) results
kit_view_session = $(2) run RUN_SCRIPT=flow/common/views.tcl RUN_LOG_NAME_STEM=kit_views_$(3) CORNERS=$(3) \
  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(4)' PFS_VIEWS=$(5) PFS_VIEWS_ODB=$(6)/6_final.odb \
  PFS_VIEWS_SPEF=$(6)/6_final.spef
kit_views_of = mkdir -p $(4) && $(call kit_view_session,$(1),$(2),slow,$(3),$(4),$(5)) && \
  $(call kit_view_session,$(1),$(2),typ,$(3),$(4),$(5)) && $(call kit_view_session,$(1),$(2),fast,$(3),$(4),$(5))

# Lane ECO on the lane after its timing ECO
# The timing ECO's threshold-voltage swaps then close what the extraction of the changed lane shows, with no new
# placement or routing. Its detailed route holds about 28 GB (lane_kit_eco_1), so it must not run beside another
# level's detailed route.
kit_results = $(BUILD)/pfs_lane/results/asap7/pfs_lane/kit_eco
kit_lane_logs = $(BUILD)/pfs_lane/logs/asap7/pfs_lane/kit_eco
KIT_LANE_VIEWS = $(BUILD)/pfs_lane/kit_views
kit_eco_files = scripts/kit_update.py scripts/spef_without_nets.py flow/common/eco.tcl flow/common/kit_eco.tcl
pfs_lane_kit_eco_files = $(kit_eco_files) flow/pfs_lane/kit_setup.tcl flow/pfs_lane/eco_vt.tcl
pfs_lane_kit_eco_hash := $(call hash_of,$(pfs_lane_eco_hash),$(pfs_lane_kit_eco_files))
pfs_lane_kit_views_hash := $(call hash_of,$(pfs_lane_kit_eco_hash),flow/common/views.tcl flow/pfs_lane/ocv_margin.tcl \
  constraints/pfs_engine.common.sdc)
kit_orfs = $(call orfs,pfs_lane) NUM_CORES=$(NUM_CORES_pfs_lane_kit_eco) FLOW_VARIANT=kit_eco \
  RCX_RULES=$(KIT)/rcx_patterns.rules LAYER_PARASITICS_FILE=flow/pfs_lane/kit_setup.tcl PFS_KIT=$(KIT)
.PHONY: lane-kit-eco lane-kit-views lane-kit-banned lane-kit-frozen lane-kit-signoff
lane-kit-eco: lane-eco kit-update
	$(call run_stage,pfs_lane,kit_eco,mkdir -p $(kit_results) && \
	  cp $(lane_eco_results)/6_final.odb $(kit_results)/6_1_fill.odb && \
	  cp $(lane_eco_results)/6_1_fill.sdc $(kit_results)/6_1_fill.sdc && \
	  $(kit_orfs) do-6_report && cp $(kit_lane_logs)/6_report.log $(kit_lane_logs)/6_report_frozen.log && \
	  $(kit_orfs) run RUN_SCRIPT=flow/common/kit_eco.tcl RUN_LOG_NAME_STEM=kit_eco PFS_ECO_TO=$(kit_results) \
	    PFS_HOLD_MARGIN=10 && \
	  $(kit_orfs) do-6_report && \
	  $(kit_orfs) run RUN_SCRIPT=flow/pfs_lane/eco_vt.tcl RUN_LOG_NAME_STEM=kit_eco_vt PFS_ECO_TO=$(kit_results) && \
	  $(kit_orfs) do-6_report do-gds)
lane-kit-views: lane-kit-eco
	$(call run_stage,pfs_lane,kit_views,$(call kit_views_of,pfs_lane,$(kit_orfs),,$(KIT_LANE_VIEWS),$(kit_results)))

# Top ECO on the frozen top, with the ECO lane's views and GDS
# The frozen top is its timing ECO. ENGINE_FROZEN_VARIANT names it once, for the top's sign-off run, the ECO
# configuration's frozen table, the simulations, the measurements, the kit ECO and the hand-off; base takes the
# final stage instead.
engine_frozen_stage_base = final
engine_frozen_stage_timing_eco = eco
engine_frozen_stage = $(engine_frozen_stage_$(ENGINE_FROZEN_VARIANT))
engine_frozen = $(BUILD)/pfs_engine/results/asap7/pfs_engine/$(ENGINE_FROZEN_VARIANT)
engine_kit_results = $(BUILD)/pfs_engine/results/asap7/pfs_engine/kit_eco
engine_kit_logs = $(BUILD)/pfs_engine/logs/asap7/pfs_engine/kit_eco
KIT_ENGINE_VIEWS = $(BUILD)/pfs_engine/kit_views
pfs_engine_kit_eco_files = $(KIT_LANE_VIEWS)/pfs_lane_*.lib $(kit_results)/6_final.gds $(kit_eco_files) \
  flow/pfs_engine/kit_setup.tcl
engine_kit_orfs = $(call orfs,pfs_engine) PFS_LANE_VIEWS=$(KIT_LANE_VIEWS) FLOW_VARIANT=kit_eco \
  RCX_RULES=$(KIT)/rcx_patterns.rules LAYER_PARASITICS_FILE=flow/pfs_engine/kit_setup.tcl PFS_KIT=$(KIT)
.PHONY: engine-kit-eco engine-kit-views engine-kit-banned engine-kit-frozen engine-kit-signoff
.PHONY: run-engine-kit-eco run-engine-kit-views
engine-kit-eco: engine-$(engine_frozen_stage) lane-kit-views kit-update
	@$(MAKE) --no-print-directory run-engine-kit-eco
engine-kit-views: engine-kit-eco
	@$(MAKE) --no-print-directory run-engine-kit-views
pfs_engine_kit_eco_hash := $(call hash_of,$(pfs_engine_$(engine_frozen_stage)_hash),$(pfs_engine_kit_eco_files))
pfs_engine_kit_views_hash := $(call hash_of,$(pfs_engine_kit_eco_hash),flow/common/views.tcl)
run-engine-kit-eco:
	$(call run_stage,pfs_engine,kit_eco,mkdir -p $(engine_kit_results) && \
	  cp $(engine_frozen)/6_final.odb $(engine_kit_results)/6_1_fill.odb && \
	  cp $(engine_frozen)/6_final.sdc $(engine_kit_results)/6_1_fill.sdc && \
	  $(engine_kit_orfs) do-6_report && cp $(engine_kit_logs)/6_report.log $(engine_kit_logs)/6_report_frozen.log && \
	  $(engine_kit_orfs) run RUN_SCRIPT=flow/common/kit_eco.tcl RUN_LOG_NAME_STEM=kit_eco \
	    NUM_CORES=$(NUM_CORES_pfs_engine_kit_eco) GLOBAL_ROUTE_ARGS="-congestion_iterations 10 -allow_congestion -verbose" \
	    PFS_ECO_TO=$(engine_kit_results) PFS_HOLD_MARGIN=25 && \
	  $(engine_kit_orfs) ADDITIONAL_GDS=$(kit_results)/6_final.gds do-6_report do-gds)
run-engine-kit-views: run-engine-kit-eco
	$(call run_stage,pfs_engine,kit_views,$(call kit_views_of,pfs_engine,$(engine_kit_orfs),$(KIT_LANE_VIEWS)/pfs_lane_typ.lib,$(KIT_ENGINE_VIEWS),$(engine_kit_results)))

# Banned instances
# The check passes on each ECO's final netlist and database, and must fail on both frozen databases.
banned_check = python3 scripts/banned_cells.py --banned $(KIT)/banned_cells.txt
lane-kit-banned: lane-kit-eco
	$(banned_check) $(kit_results)/6_final.odb $(kit_results)/6_final.v
engine-kit-banned: engine-kit-eco
	$(banned_check) $(engine_kit_results)/6_final.odb $(engine_kit_results)/6_final.v
.PHONY: kit-banned-frozen
kit-banned-frozen: kit-update
	@if $(banned_check) $(lane_eco_results)/6_final.odb $(engine_frozen)/6_final.odb > $(KIT)/banned_frozen.log 2>&1; then \
	  cat $(KIT)/banned_frozen.log; echo "FAIL: the banned-cell check passed the frozen databases"; exit 1; \
	fi; \
	if [ "$$(grep -c '^FAIL .*: [1-9][0-9]* banned of' $(KIT)/banned_frozen.log)" != 2 ]; then \
	  cat $(KIT)/banned_frozen.log; echo "FAIL: the banned-cell check failed without counting banned cells in both"; exit 1; \
	fi; \
	cat $(KIT)/banned_frozen.log; \
	echo "The banned-cell check failed the frozen lane and top, as it must."

# Exceptions of each ECO configuration's frozen table: the start cells that the ECO replaced, resized or moved
lane-kit-frozen: lane-kit-eco
	python3 scripts/kit_frozen.py --banned $(KIT)/banned_cells.txt $(lane_eco_results)/6_final.odb \
	  $(kit_results)/6_final.odb $(kit_results)/kit_eco_frozen.toml
engine-kit-frozen: engine-kit-eco
	python3 scripts/kit_frozen.py --banned $(KIT)/banned_cells.txt $(engine_frozen)/6_final.odb \
	  $(engine_kit_results)/6_final.odb $(engine_kit_results)/kit_eco_frozen.toml

# Sign-off of the ECOs, and the scan shift and four-state reset simulations on their netlists
KIT_VERIF = LANE_VARIANT=kit_eco ENGINE_VARIANT=kit_eco VERIF=$(BUILD)/verif_kit
.PHONY: kit-signoff kit-verif
lane-kit-signoff: lane-kit-frozen lane-kit-banned
	signoff run signoff/pfs_lane_eco.toml
engine_kit_signoff_vars = -D variant=kit_eco -D frozen=$(ENGINE_FROZEN_VARIANT) -D lane_views=$(KIT_LANE_VIEWS) \
  -D lane_gds=$(kit_results)/6_final.gds
engine-kit-signoff: engine-kit-frozen engine-kit-banned engine-kit-views
	signoff run signoff/pfs_engine_eco.toml $(engine_kit_signoff_vars)
kit-verif: lane-kit-eco engine-kit-eco
	$(MAKE) --no-print-directory $(KIT_VERIF) scan-shift reset-x
kit-signoff: kit-banned-frozen lane-kit-signoff engine-kit-signoff kit-verif

# Hand-off views of both levels, from the ECO databases, each level with its manifest
HANDOFF = $(BUILD)/handoff
kit_from = the kit update ECO's final database
# $(1) level, $(2) results, $(3) views
handoff_views = \
  "GDS|$(2)/6_final.gds|$(1).gds|$(kit_from), streamed by the flow's do-gds" \
  "LEF|$(3)/$(1).lef|$(1).lef|write_abstract_lef on $(kit_from) (flow/common/views.tcl)" \
  $(foreach corner,slow typ fast,"Liberty|$(3)/$(1)_$(corner).lib|$(1)_$(corner).lib|write_timing_model on $(kit_from) \
    and its SPEF, in a session with the $(corner) corner alone (flow/common/views.tcl)") \
  "netlist|$(2)/6_final.v|$(1).v|write_verilog of $(kit_from)" \
  $(foreach corner,SS TT FF,"SPEF|$(2)/6_final.spef|$(1)_$(corner).spef|OpenRCX on $(kit_from) with the raised \
    extraction rules of build/kit; ASAP7 ships one set of rules, so every corner has the same parasitics") \
  $(foreach mode,func shift,"SDC|constraints/$(1).$(mode).sdc|$(1).$(mode).sdc|the $(mode) mode's sign-off constraints") \
  "pin order|$(HANDOFF)/$(1).pins.tsv|$(1).pins.tsv|scripts/pin_order.py on $(kit_from)"
.PHONY: handoff handoff-lane handoff-engine
handoff: handoff-lane handoff-engine
handoff-lane: lane-kit-views
	mkdir -p $(HANDOFF) && python3 scripts/pin_order.py $(kit_results)/6_final.odb $(HANDOFF)/pfs_lane.pins.tsv
	python3 scripts/handoff.py --out $(HANDOFF)/pfs_lane --level pfs_lane $(call handoff_views,pfs_lane,$(kit_results),$(KIT_LANE_VIEWS))
handoff-engine: engine-kit-views
	mkdir -p $(HANDOFF) && python3 scripts/pin_order.py $(engine_kit_results)/6_final.odb $(HANDOFF)/pfs_engine.pins.tsv
	python3 scripts/handoff.py --out $(HANDOFF)/pfs_engine --level pfs_engine \
	  $(call handoff_views,pfs_engine,$(engine_kit_results),$(KIT_ENGINE_VIEWS))

# Engine
# Its netlist keeps the lanes as black boxes. The stages from the floorplan on read the lane views, and run
# in a fresh make so that their hashes see the views just written.
.PHONY: engine-synth engine-floorplan engine-place engine-cts engine-route engine-eco engine-final
.PHONY: run-engine-floorplan run-engine-place run-engine-cts run-engine-route run-engine-eco run-engine-final
pfs_engine_eco_hash := $(call hash_of,$(pfs_engine_final_hash),$(pfs_engine_eco_files))
engine_orfs = $(call orfs,pfs_engine) PFS_LANE_VIEWS=$(ENGINE_LANE_VIEWS)
engine_final_orfs = $(call orfs,pfs_engine) PFS_LANE_VIEWS=$(ENGINE_FINAL_VIEWS)
engine_eco_results = $(BUILD)/pfs_engine/results/asap7/pfs_engine/timing_eco
engine-synth:
	$(call run_stage,pfs_engine,synth,$(call orfs,pfs_engine) do-yosys-canonicalize do-yosys)
engine-floorplan engine-place engine-cts engine-route: engine-synth lane-views
	@$(MAKE) --no-print-directory run-$@
engine-final engine-eco: engine-synth lane-views
	@$(MAKE) --no-print-directory run-$@
run-engine-floorplan:
	$(call run_stage,pfs_engine,floorplan,$(engine_orfs) do-1_synth do-floorplan)
run-engine-place: run-engine-floorplan
	$(call run_stage,pfs_engine,place,$(engine_orfs) do-place)
# Hold is repaired after the tree to the top's margin (HOLD_SLACK_MARGIN in its config.mk). Setup is repaired
# after the tree only at the worst 5% of endpoints, since a repair of all 4,027 failing endpoints took 16 minutes,
# most of them after the WNS had settled at -226 ps. The flow's own repair after the global route is skipped, and
# the route hook (global_route.tcl) repairs slews, loads and hold once the clock edits are routed. ASAP7 has no
# antenna rules, and the antenna step's reroute drops the router's congestion allowance (EST-0005), so it is left
# out.
run-engine-cts: run-engine-place
	$(call run_stage,pfs_engine,cts,$(engine_orfs) PRE_CTS_TCL=flow/pfs_engine/pre_cts.tcl TNS_END_PERCENT=5 do-cts)
# The global route stops after 10 passes and leaves what overflow remains to the detailed router.
ENGINE_GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -allow_congestion -verbose
run-engine-route: run-engine-cts
	$(call run_stage,pfs_engine,route,$(engine_orfs) NUM_CORES=$(NUM_CORES_pfs_engine_route) \
	  DETAILED_ROUTE_END_ITERATION=$(ENGINE_ROUTE_PASSES) SKIP_INCREMENTAL_REPAIR=1 SKIP_ANTENNA_REPAIR=1 \
	  SKIP_ANTENNA_REPAIR_POST_DRT=1 PRE_GLOBAL_ROUTE_TCL=flow/pfs_engine/pre_route.tcl \
	  POST_GLOBAL_ROUTE_TCL=flow/pfs_engine/global_route.tcl \
	  GLOBAL_ROUTE_ARGS="$(ENGINE_GLOBAL_ROUTE_ARGS)" do-route)
run-engine-final: run-engine-route
	$(call run_stage,pfs_engine,final,$(engine_final_orfs) ADDITIONAL_GDS=$(ENGINE_LANE_GDS) do-finish do-gds)
# Timing ECO on the routed top, with its extracted parasitics, written as its own flow variant
run-engine-eco: run-engine-final
	$(call run_stage,pfs_engine,eco,mkdir -p $(engine_eco_results) && \
	  cp $(call results,pfs_engine)/6_final.sdc $(engine_eco_results)/6_1_fill.sdc && \
	  $(engine_final_orfs) run RUN_SCRIPT=flow/pfs_engine/eco.tcl RUN_LOG_NAME_STEM=eco PFS_HOLD_MARGIN=10 \
	    NUM_CORES=$(NUM_CORES_pfs_engine_route) GLOBAL_ROUTE_ARGS="$(ENGINE_GLOBAL_ROUTE_ARGS)" \
	    PFS_ECO_FROM=$(call results,pfs_engine) PFS_ECO_TO=$(engine_eco_results) \
	    PFS_ECO_REPORTS=$(BUILD)/pfs_engine/reports/asap7/pfs_engine/base && \
	  $(engine_final_orfs) FLOW_VARIANT=timing_eco ADDITIONAL_GDS=$(ENGINE_LANE_GDS) do-6_report do-gds)

# Floorplan and scan checks of the placed levels
# LANE_STAGE picks the lane database that the checks read: place by default, global-place for a quick look.
# lane-check-broken runs the check on a copy with one SRAM turned, and passes only if the check fails.
LANE_STAGE ?= place
lane_odb_place = 3_place.odb
lane_odb_global-place = 3_3_place_gp.odb
lane_odb = $(call results,pfs_lane)/$(lane_odb_$(LANE_STAGE))
check = $(call orfs,$(1)) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check PFS_CHECK_ODB=$(2)
.PHONY: lane-check lane-check-broken engine-check
lane-check: lane-$(LANE_STAGE)
	$(call check,pfs_lane,$(lane_odb))
engine-check: engine-place
	$(call check,pfs_engine,$(call results,pfs_engine)/3_place.odb)
lane-check-broken: lane-$(LANE_STAGE)
	$(call orfs,pfs_lane) run RUN_SCRIPT=tests/cases/turned_sram.tcl RUN_LOG_NAME_STEM=turned_sram \
	  PFS_CHECK_ODB=$(lane_odb) PFS_BROKEN_ODB=$(BUILD)/pfs_lane/turned_sram.odb
	@if $(call check,pfs_lane,$(BUILD)/pfs_lane/turned_sram.odb) > $(BUILD)/pfs_lane/turned_sram.log 2>&1; then \
	  echo "FAIL: the floorplan check passed a lane with a turned SRAM"; exit 1; \
	fi; \
	if ! grep "FAIL east macro .* is MY, not R0" $(BUILD)/pfs_lane/turned_sram.log; then \
	  echo "FAIL: the floorplan check failed the turned lane without finding the turned SRAM"; exit 1; \
	fi; \
	echo "The floorplan check failed the lane with a turned SRAM, as it must."

# Tests and sign-off
test:
	@status=0; \
	signoff run signoff/pfs_lane.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff/pfs_lane.test || status=1; \
	signoff run signoff/pfs_engine.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff/pfs_engine.test || status=1; \
	$(MAKE) --no-print-directory rate-seeds || status=1; \
	$(MAKE) --no-print-directory steer-drops steer-drops-broken || status=1; \
	sh tests/frozen_variant.sh || status=1; \
	exit $$status

# Rate workloads over many seeds, on the bench that the sign-off run of make test built
# Four jobs take about 75 s for 24 seeds, and eight only 62 s beside other work, so four are kept.
RATE_FIRST_SEED ?= 15
RATE_SEEDS ?= 24
RATE_JOBS ?= 4
.PHONY: rate-seeds
rate-seeds:
	bash tests/rate/seeds.sh $(BUILD)/signoff/pfs_engine.test/bench/obj/bench $(BUILD)/rate_seeds \
	  $(RATE_FIRST_SEED) $(RATE_SEEDS) $(RATE_JOBS)

# CI: the lane through global and detailed placement and the top synthesized, then the checks side by side
# The checks read the legalized lane: before detailed placement, cells still overlap the soft keep-outs
# and stand off the rails, which the check rightly fails.
.PHONY: lane-early engine-early
lane-early: lane-$(LANE_STAGE)
	signoff run signoff/pfs_lane.toml --early $(lane_odb)
engine-early: engine-synth
	signoff run signoff/pfs_engine.toml --early $(call results,pfs_engine)/1_2_yosys.v
ci-flow:
	$(MAKE) --no-print-directory -j2 lane-place engine-synth
	$(MAKE) --no-print-directory -j4 lane-check lane-check-broken lane-early engine-early

# The frozen levels first, then the kit update's ECO of both and the hand-off views
engine_signoff_vars = -D variant=$(ENGINE_FROZEN_VARIANT)
signoff: lane-views engine-$(engine_frozen_stage)
	signoff run signoff/pfs_lane.toml
	signoff run signoff/pfs_engine.toml $(engine_signoff_vars)
	$(MAKE) --no-print-directory scan-shift scan-shift-broken reset-x reset-x-broken
	$(MAKE) --no-print-directory kit-signoff handoff

include tests/verif.mk
include scripts/measure.mk

# A make variable's value, for the flow checks: make -s print-NAME
print-%:
	@echo '$($*)'

# Layout picture of a database for the run records: make picture PICTURE_ODB=... PICTURE_PNG=runs/NAME.png
PICTURE_WIDTH ?= 800
.PHONY: picture
picture:
	QT_QPA_PLATFORM=offscreen PFS_PICTURE_ODB=$(PICTURE_ODB) PFS_PICTURE_PNG=$(PICTURE_PNG) \
	  PFS_PICTURE_WIDTH=$(PICTURE_WIDTH) openroad -gui -no_splash flow/common/picture.tcl
