include = "signoff/pollux_thp.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]
