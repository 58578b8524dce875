# Scan shift through every chain, and the four-state reset simulation
# Both read the final netlists, or with NETLIST_STAGE=place netlists written from the placed databases.
# The reset simulation also runs on the RTL. scan-shift-broken and reset-x-broken run the checks on
# faulty copies and pass only if the checks fail.
VERIF = $(BUILD)/verif
NETLIST_STAGE ?= final
# The final netlists are those of each level's frozen database (the lane's timing ECO, and the top's named by
# ENGINE_FROZEN_VARIANT), and with LANE_VARIANT=kit_eco ENGINE_VARIANT=kit_eco those of the kit update's ECO.
LANE_VARIANT ?= timing_eco
verif_variant_pfs_lane = $(LANE_VARIANT)
verif_variant_pfs_engine = $(ENGINE_VARIANT)
ENGINE_VARIANT ?= $(ENGINE_FROZEN_VARIANT)
verif_netlist_final = $(BUILD)/$(1)/results/asap7/$(1)/$(verif_variant_$(1))/6_final.v
verif_netlist_place = $(VERIF)/$(1)_place.v
verif_netlist = $(call verif_netlist_$(NETLIST_STAGE),$(1))
verif_netlists = $(call verif_netlist,pfs_engine) $(call verif_netlist,pfs_lane)
scan_lane = $(VERIF)/scan_lane_$(NETLIST_STAGE)
scan_engine = $(VERIF)/scan_engine_$(NETLIST_STAGE)
scan_broken = $(VERIF)/scan_broken_$(NETLIST_STAGE)
reset_netlist = $(VERIF)/reset_$(NETLIST_STAGE)
verif_models = $(VERIF)/cells.v $(VERIF)/macros.v

$(VERIF)/pfs_lane_place.v: $(call results,pfs_lane)/3_place.odb
$(VERIF)/pfs_engine_place.v: $(call results,pfs_engine)/3_place.odb
$(VERIF)/pfs_lane_place.v $(VERIF)/pfs_engine_place.v: tests/scan/placed_netlist.tcl
	mkdir -p $(VERIF)
	PFS_ODB=$(filter %.odb,$^) PFS_NETLIST=$@ openroad -threads 4 -no_init -exit tests/scan/placed_netlist.tcl

# Cell models from Liberty, and the fakeram models (macros.v) beside them
$(VERIF)/cells.v: tests/scan/cell_models.tcl
	mkdir -p $(VERIF)
	FLOW_HOME=$(FLOW_HOME) yosys -q -c tests/scan/cell_models.tcl -- $(VERIF)/cells.v $(VERIF)/macros.v

# Scan shift
# Verilator's DFG pass and an optimized C++ build each take longer on a flat cell netlist than the whole
# shift, which runs in seconds either way.
verilate = verilator --binary --timing -fno-dfg -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module scan_tb
$(scan_lane)/scan_tb: tests/scan/scan_tb.sv $(VERIF)/cells.v $(call verif_netlist,pfs_lane)
	$(verilate) -Mdir $(scan_lane) -o scan_tb tests/scan/scan_tb.sv $(verif_models) $(call verif_netlist,pfs_lane) \
	  > $(scan_lane).log
$(scan_engine)/scan_tb: tests/scan/scan_tb.sv $(VERIF)/cells.v $(verif_netlists)
	$(verilate) -DPFS_ENGINE -Mdir $(scan_engine) -o scan_tb tests/scan/scan_tb.sv $(verif_models) \
	  macros/fakeram7_64x256.sv $(verif_netlists) > $(scan_engine).log
$(scan_broken)/pfs_lane.v: $(call verif_netlist,pfs_lane) tests/scan/broken_chain.tcl
	mkdir -p $(scan_broken)
	tclsh tests/scan/broken_chain.tcl $< $@
$(scan_broken)/scan_tb: tests/scan/scan_tb.sv $(VERIF)/cells.v $(scan_broken)/pfs_lane.v
	$(verilate) -Mdir $(scan_broken) -o scan_tb tests/scan/scan_tb.sv $(verif_models) $(scan_broken)/pfs_lane.v \
	  > $(scan_broken).log

.PHONY: scan-shift scan-shift-broken reset-x reset-x-broken
scan-shift: $(scan_lane)/scan_tb $(scan_engine)/scan_tb
	tclsh scripts/scan_chains.tcl pfs_lane $(scan_lane)/chains $(call verif_netlist,pfs_lane)
	$(scan_lane)/scan_tb +chains=$(scan_lane)/chains
	tclsh scripts/scan_chains.tcl pfs_engine $(scan_engine)/chains $(verif_netlists)
	$(scan_engine)/scan_tb +chains=$(scan_engine)/chains
scan-shift-broken: $(scan_broken)/scan_tb
	tclsh scripts/scan_chains.tcl pfs_lane $(scan_broken)/chains $(scan_broken)/pfs_lane.v
	@if $(scan_broken)/scan_tb +chains=$(scan_broken)/chains > $(scan_broken)/shift.log 2>&1; then \
	  echo "FAIL: the scan shift passed a lane with one scan enable tied low"; exit 1; \
	fi; \
	if ! grep "^FAIL chain" $(scan_broken)/shift.log; then \
	  echo "FAIL: the scan shift failed the broken lane without naming a chain"; exit 1; \
	fi; \
	echo "The scan shift failed the lane with one scan enable tied low, as it must."

# Four-state reset
# Icarus can't compile all of the RTL, so Yosys elaborates it first. On the RTL, the kit's clock-gate
# model is used, with the primitives that it takes from the kit's INVBUF file.
reset_rtl_models = macros/fakeram7_64x256.sv $(VERIF)/macros.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
# $(1) folder, $(2) sources
reset_rtl = mkdir -p $(1) && \
  FLOW_HOME=$(FLOW_HOME) yosys -q -l $(1)/elaborate.log -c tests/reset/elaborate.tcl -- $(1)/engine.v $(2) && \
  iverilog -g2012 -I $(1) -s reset_tb -o $(1)/reset.vvp tests/reset/reset_tb.sv $(1)/engine.v $(reset_rtl_models) && \
  vvp -n $(1)/reset.vvp
# $(1) fault, $(2) the line that must appear
reset_fault = mkdir -p $(VERIF)/reset_$(1) && \
  tclsh tests/reset/fault.tcl $(1) rtl/lane/pfs_lane_threshold.sv $(VERIF)/reset_$(1)/pfs_lane_threshold.sv || exit 1; \
  if { $(call reset_rtl,$(VERIF)/reset_$(1),$(subst rtl/lane/pfs_lane_threshold.sv,$(VERIF)/reset_$(1)/pfs_lane_threshold.sv,$(pfs_engine_rtl))); } \
    > $(VERIF)/reset_$(1).log 2>&1; then \
    echo "FAIL: the reset check passed the $(1) fault"; exit 1; \
  fi; \
  if ! grep "$(2)" $(VERIF)/reset_$(1).log; then \
    echo "FAIL: the reset check failed the $(1) fault without finding it"; exit 1; \
  fi
$(reset_netlist)/reset.vvp: tests/reset/reset_tb.sv tests/reset/netlist_gates.tcl $(VERIF)/cells.v $(verif_netlists)
	mkdir -p $(reset_netlist)
	tclsh tests/reset/netlist_gates.tcl $(reset_netlist)/clock_gates.svh $(verif_netlists)
	iverilog -g2012 -I $(reset_netlist) -s reset_tb -o $@ tests/reset/reset_tb.sv $(verif_netlists) $(verif_models) \
	  macros/fakeram7_64x256.sv
reset-x: $(VERIF)/cells.v $(reset_netlist)/reset.vvp
	$(call reset_rtl,$(VERIF)/reset_rtl,$(pfs_engine_rtl))
	vvp -n $(reset_netlist)/reset.vvp
reset-x-broken: $(VERIF)/cells.v
	@$(call reset_fault,gate,FAIL clock gate u_lane0.u_threshold.u_port_gate )
	@$(call reset_fault,reset,FAIL u_lane0.cand_valid )
	@echo "The reset check failed the copies with an unforced clock gate and with an unreset count, as it must."

# Attribute steering alone
# The limit on waiting dropped groups per id, with the last drop still in the ingress's report register,
# and the order of kept and dropped groups. steer-drops-broken runs the test on a copy whose limit ignores
# that register, and passes only if the test fails.
steer_sources = rtl/pfs_pkg.sv rtl/common/pfs_clock_gate.sv rtl/top/pfs_input_buffer.sv
# $(1) folder, $(2) steering source
steer_test = mkdir -p $(1) && \
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --build-jobs 4 --top-module steer_tb \
    -Mdir $(1)/obj -o steer_tb $(steer_sources) $(2) tests/steer/steer_tb.sv > $(1)/build.log && \
  $(1)/obj/steer_tb
steer_broken = $(VERIF)/steer_broken

.PHONY: steer-drops steer-drops-broken
steer-drops:
	$(call steer_test,$(VERIF)/steer,rtl/top/pfs_attr_steer.sv)
steer-drops-broken:
	@mkdir -p $(steer_broken)
	@sed "s/^\(    assign group_drop_full\[q\] = \).*/\1kept_q[q] ? (drops_after_q[q] == '1) : (drops_before_q[q] == '1);/" \
	  rtl/top/pfs_attr_steer.sv > $(steer_broken)/pfs_attr_steer.sv
	@if cmp -s rtl/top/pfs_attr_steer.sv $(steer_broken)/pfs_attr_steer.sv; then \
	  echo "FAIL: the fault could not be planted in the steering's limit"; exit 1; \
	fi
	@if { $(call steer_test,$(steer_broken),$(steer_broken)/pfs_attr_steer.sv); } > $(steer_broken).log 2>&1; then \
	  echo "FAIL: the steering test passed a limit that ignores the report register"; exit 1; \
	fi; \
	if ! grep "^FAIL id 3 full is 0 while drop [0-9]* is in the report register" $(steer_broken).log; then \
	  echo "FAIL: the steering test failed the broken limit without finding it"; exit 1; \
	fi; \
	echo "The steering test failed the copy whose limit ignores the report register, as it must."
