include = ["signoff/chest.limits.toml", "signoff/chest.modes.toml", "signoff/chest.common.toml"]
name = "chest-b"
design = "design.json"
patience = 4

# revision B places and routes revision A's synthesized netlist on the shorter outline
[vars]
stage = "final"
build = "build/chest-b"

[files]
synth = "build/chest/synth.v"
odb = "$build/$stage.odb"
gds = "$build/final.gds"

# logic, ports and pin order as in revision A's final layout; placement, tree, repair and the south
# pins' positions are B's own
[frozen]
start = "build/chest/final.odb"
keep = ["logic", "ports", "pin_order"]
reason = "revision B is revision A's netlist on an outline that cedes a band along the south edge"

# B's outline, 257.04 x 152.55 um
[[goal]]
figure = "die_area_um2"
max = 39212
