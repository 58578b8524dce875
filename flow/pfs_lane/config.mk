# pfs_lane, placed four times in the engine

export DESIGN_NAME = pfs_lane
export PFS_FLOW = flow
include $(PFS_FLOW)/common/asap7.mk

# Sources
export VERILOG_FILES ?= rtl/pfs_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) rtl/pfs_lane.sv
export SDC_FILE = $(PFS_FLOW)/pfs_lane/flow.sdc
export PFS_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(PFS_FLOW)/pfs_lane/setup.tcl

# SRAM macros
LANE_SRAMS = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(LANE_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(LANE_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Floorplan
# 54% starting utilization: the flow's synthesis with scan flops and SRAMs is 14,255 um2, on a core of
# 127.332 x 207.36 um. The height clears the two stacked tile-buffer banks (168 um) and keeps the engine about
# twice as wide as it is tall.
export CORE_AREA = 2.16 2.16 129.492 209.52
export DIE_AREA = 0 0 131.652 211.68
export MAX_ROUTING_LAYER = M6
export FOOTPRINT_TCL = $(PFS_FLOW)/pfs_lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(PFS_FLOW)/pfs_lane/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PFS_FLOW)/pfs_lane/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(PFS_FLOW)/pfs_lane/place.tcl
