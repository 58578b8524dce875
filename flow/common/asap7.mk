# ASAP7 settings shared by both levels

export PLATFORM = asap7
export PLACE_SITE = asap7sc7p5t

# Synthesis
# The first Vt named gives the flops, ties and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_REPEATABLE_BUILD = 1

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export TAPCELL_TCL = $(PLATFORM_DIR)/openRoad/tapcell.tcl
export MIN_ROUTING_LAYER = M2
# Timing repair at the floorplan, before any placement, ran for over ten minutes on the top's merge unit.
# We only strip the synthesis buffers there and leave repair to placement and the tree.
export REMOVE_ABC_BUFFERS = 1

# Placement
export PLACE_DENSITY = 0.62
export PFS_PORT_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export POST_DETAIL_PLACE_TCL = $(PFS_FLOW)/common/report.tcl

# Clock tree and repair
# Hold is repaired to 10 ps, since a lane's hold reads 4 to 6 ps worse in the engine's flat timing than alone.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PFS_FLOW)/common/cts.tcl
export HOLD_SLACK_MARGIN = 10
