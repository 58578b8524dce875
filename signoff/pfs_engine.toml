include = "signoff/pfs_engine.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]
