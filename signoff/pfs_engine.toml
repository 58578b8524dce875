include = "signoff/pfs_engine.limits.toml"
design = "design.json"

[files]
synth = "build/pfs_engine/results/asap7/pfs_engine/base/1_2_yosys.v"
odb = "build/pfs_engine/results/asap7/pfs_engine/base/6_final.odb"
gds = "build/pfs_engine/results/asap7/pfs_engine/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pfs_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfs_engine.shift.sdc"]

# Hardened lane partition; its views come from the lane's own layout
[[macro]]
name = "pfs_lane"

# SRAM macros, the lane's among them
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"
