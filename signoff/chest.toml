include = ["signoff/chest.limits.toml", "signoff/chest.modes.toml", "signoff/chest.common.toml"]
name = "chest"
design = "design.json"
patience = 4

# the layout judged; stage = "place" serves the logic checks before routing
[vars]
stage = "final"
build = "build/chest"

[files]
synth = "$build/synth.v"
odb = "$build/$stage.odb"
gds = "$build/final.gds"
