include = "signoff/pfs_lane.limits.toml"
design = "designs/pfs_lane.json"

# SRAM macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# The bench instantiates the whole engine, whose query buffer is this macro
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]
