
# Measurements across the levels: flat timing, clock arrival by level, utilization and SLVT share, channels
# and latency. They read both levels' final databases and the parasitics of their sign-off runs.
MEASURE = $(BUILD)/measure
LANE_VARIANT ?= timing_eco
ENGINE_VARIANT ?= $(ENGINE_FROZEN_VARIANT)
lane_final = $(BUILD)/pfs_lane/results/asap7/pfs_lane/$(LANE_VARIANT)
engine_final = $(BUILD)/pfs_engine/results/asap7/pfs_engine/$(ENGINE_VARIANT)
LANE_PARASITICS ?= $(BUILD)/signoff/pfs_lane/parasitics
ENGINE_PARASITICS ?= $(BUILD)/signoff/pfs_engine/parasitics
spef_slow = SS.spef
spef_fast = FF.spef
timing_cases = func-slow func-fast shift-slow shift-fast
clock_cases = func-slow func-fast
mode_of = $(word 1,$(subst -, ,$(1)))
corner_of = $(word 2,$(subst -, ,$(1)))
sta_session = PFS_OUT=$(MEASURE)/timing PFS_MODE=$(call mode_of,$(1)) PFS_CORNER=$(call corner_of,$(1)) \
  PFS_ENGINE_NETLIST=$(engine_final)/6_final.v PFS_ENGINE_SPEF=$(ENGINE_PARASITICS)/$(spef_$(call corner_of,$(1)))
flat_lanes = PFS_LANE_NETLIST=$(lane_final)/6_final.v PFS_LANE_SPEF=$(LANE_PARASITICS)/$(spef_$(call corner_of,$(1)))
lane_view = PFS_LANE_LIB=$(BUILD)/pfs_lane/views/pfs_lane_$(call corner_of,$(1)).lib
sta_script = sta -no_init -no_splash -threads 1 -exit scripts/$(1).tcl > $(MEASURE)/timing/$(2).log 2>&1; \
  status=$$?; grep -h "^FAIL\|^PASS" $(MEASURE)/timing/$(2).log; \
  [ $$status -eq 0 ] || echo "FAIL $(2) ended with status $$status, see $(MEASURE)/timing/$(2).log"; exit $$status

.PHONY: measure flat-timing clock-levels utilization channels latency
.PHONY: $(timing_cases:%=view-%) $(timing_cases:%=flat-%) $(clock_cases:%=clocks-%)
measure: flat-timing clock-levels utilization channels latency

# Each flat session compares with the top's own timing against the lane views, which runs first
flat-timing: $(timing_cases:%=flat-%)
$(timing_cases:%=view-%): view-%:
	@mkdir -p $(MEASURE)/timing
	@$(call sta_session,$*) $(call lane_view,$*) $(call sta_script,flat_timing,view_$(subst -,_,$*))
$(timing_cases:%=flat-%): flat-%: view-%
	@$(call sta_session,$*) $(call flat_lanes,$*) $(call sta_script,flat_timing,flat_$(subst -,_,$*))

clock-levels: $(clock_cases:%=clocks-%)
$(clock_cases:%=clocks-%): clocks-%:
	@mkdir -p $(MEASURE)/timing
	@$(call sta_session,$*) $(call flat_lanes,$*) $(call sta_script,clock_levels,clocks_$(subst -,_,$*))

utilization:
	PFS_LANE_ODB=$(lane_final)/6_final.odb PFS_LANE_FLOORPLAN_ODB=$(call results,pfs_lane)/2_floorplan.odb \
	  PFS_ENGINE_ODB=$(engine_final)/6_final.odb openroad -no_init -no_splash -threads 4 -exit scripts/utilization.tcl \
	  || { echo "FAIL utilization ended with an error"; exit 1; }

channels:
	PFS_ENGINE_ODB=$(engine_final)/6_final.odb openroad -no_init -no_splash -threads 4 -exit scripts/channels.tcl \
	  || { echo "FAIL channels ended with an error"; exit 1; }

latency:
	python3 scripts/latency.py --out $(MEASURE)/latency || { echo "FAIL latency ended with an error"; exit 1; }
