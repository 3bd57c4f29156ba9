include = "signoff/rqd_tile.limits.toml"
design = "designs/rqd_tile.json"
