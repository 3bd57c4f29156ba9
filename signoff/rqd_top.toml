include = "signoff/rqd_top.limits.toml"
design = "designs/rqd_top.json"
