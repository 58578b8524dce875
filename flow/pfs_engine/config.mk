# pfs_engine, the top level with four hardened lanes

export DESIGN_NAME = pfs_engine
export PFS_FLOW = flow
include $(PFS_FLOW)/common/asap7.mk

# Sources
export VERILOG_FILES ?= rtl/pfs_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) rtl/pfs_lane.sv \
  $(sort $(wildcard rtl/merge/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/pfs_engine.sv
export SDC_FILE = $(PFS_FLOW)/pfs_engine/flow.sdc
export PFS_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(PFS_FLOW)/pfs_engine/setup.tcl

# Macros: the top's SRAMs, and the lane as a hardened block whose views come from its own run
# Synthesis keeps the lane a black box from its RTL ports, so the netlist needs no lane view. The lane's SRAM
# views are read there too, since the lane RTL must still elaborate.
PFS_LANE_VIEWS ?= build/pfs_lane/views
TOP_SRAMS = fakeram7_64x256 fakeram_256x64
LANE_SRAMS = fakeram_256x128 fakeram7_256x32
export SYNTH_BLACKBOXES = pfs_lane
export SYNTH_CANONICALIZE_TCL = $(PFS_FLOW)/pfs_engine/synth.tcl
export ADDITIONAL_LEFS = $(foreach m,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef) $(PFS_LANE_VIEWS)/pfs_lane.lef
export ADDITIONAL_LIBS = $(foreach m,$(TOP_SRAMS) $(LANE_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach m,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(PFS_LANE_VIEWS)/pfs_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach m,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(PFS_LANE_VIEWS)/pfs_lane_fast.lib

# Floorplan
# The heap column is crossed by about 1,600 nets besides the merge unit's own, which 40 um over the 42 um heaps
# left about 300 tracks short, so the lanes (131.652 x 211.68 um, 5.292 um apart) start 99.9 um (370 rows) up,
# 57.9 um clear of the heaps. A 69.552 um west column keeps the die 1.95 times as wide as it is tall.
# The row halo of 3 um leaves no row in the channels.
export CORE_AREA = 2.16 2.16 614.196 313.74
export DIE_AREA = 0 0 616.356 315.9
export MAX_ROUTING_LAYER = M7
export FOOTPRINT_TCL = $(PFS_FLOW)/pfs_engine/pins.tcl
export MACRO_PLACEMENT_TCL = $(PFS_FLOW)/pfs_engine/floorplan.tcl
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PFS_FLOW)/pfs_engine/pdn.tcl
export POST_PDN_TCL = $(PFS_FLOW)/pfs_engine/port_strips.tcl

# Placement
# The placer's routability mode ran 23 rounds on the spine with 60% of its tiles in overflow, the lanes'
# blocked layers among them, and gave up. Global routing is the judge of congestion here.
export POST_GLOBAL_PLACE_TCL = $(PFS_FLOW)/pfs_engine/place.tcl
export GPL_ROUTABILITY_DRIVEN = 0
# The top's own cells fill 13% of the core that the lanes leave. At the platform's density of 0.62 the placer
# packed the merge unit around the heaps at 50 to 60% of each 10 um bin, and the global route overflowed in the
# heap column and where lanes 1 and 2 meet the spine. At 0.40 the same logic spreads over 30 to 40%.
export PLACE_DENSITY = 0.40

# Clock tree
# The engine builds its tree without the lanes and joins them afterwards (pre_cts.tcl, cts.tcl). The tree's
# trunk and branch nets route on M5 to M7, where the spine has room left across its width and each layer's
# resistance is at most that of M5. The route stage opens M4 to the clock as well (pre_route.tcl).
export POST_CTS_TCL = $(PFS_FLOW)/pfs_engine/cts.tcl
export MIN_CLK_ROUTING_LAYER = M5
# Hold margin after the tree and on the global route, which covers the 23 ps by which sign-off's hold read worse
# than the global route's (Specification, section Clocks and crossings). The shared 10 ps is for the lane's own
# paths in flat timing.
export HOLD_SLACK_MARGIN = 25

# Reports
# The stock stage reports time every path again and took over ten minutes after the tree.
export SKIP_REPORT_METRICS = 1
