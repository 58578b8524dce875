# The top after the kit update's ECO (make engine-kit-eco), with the frozen top's configuration and locked limits
# That configuration names its files by variables, so a run names the ECO's (make engine-kit-signoff):
#   signoff run signoff/pfs_engine_eco.toml -D variant=kit_eco -D frozen=timing_eco -D lane_views=build/pfs_lane/kit_views \
#     -D lane_gds=build/pfs_lane/results/asap7/pfs_lane/kit_eco/6_final.gds
# make engine-kit-frozen writes the frozen table's exceptions from the two databases.
include = ["signoff/pfs_engine.toml", "build/pfs_engine/results/asap7/pfs_engine/kit_eco/kit_eco_frozen.toml"]

# The frozen top, after its timing ECO (make passes ENGINE_FROZEN_VARIANT)
# The lane instances and SRAMs are start cells, so placement holds them where they were.
[vars]
frozen = "timing_eco"

[frozen]
start = "build/pfs_engine/results/asap7/pfs_engine/$frozen/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# No banned instance
# The banned-cell count passes on the ECO's final netlist and fails once the frozen top's netlist stands in it.
[[fault]]
name = "frozen_netlist_banned"
build = "cp build/pfs_engine/results/asap7/pfs_engine/$frozen/6_final.v build/pfs_engine/results/asap7/pfs_engine/kit_eco/6_final.v"
command = "python3 scripts/banned_cells.py --banned build/kit/banned_cells.txt build/pfs_engine/results/asap7/pfs_engine/kit_eco/6_final.v"
says = "banned of"
needs = ["build/kit/banned_cells.txt", "build/pfs_engine/results/asap7/pfs_engine/$frozen/6_final.v", "build/pfs_engine/results/asap7/pfs_engine/kit_eco/6_final.v"]

# Corners, with the kit update's wire capacitance on M1 to M7 (make kit-update)
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit/rcx_patterns.rules"
