include = "signoff/ibuf_port.limits.toml"
design = "designs/ibuf_port.json"
