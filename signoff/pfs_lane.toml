include = "signoff/pfs_lane.limits.toml"
design = "designs/pfs_lane.json"
