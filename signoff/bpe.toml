include = "signoff/bpe.limits.toml"
design = "design.json"
