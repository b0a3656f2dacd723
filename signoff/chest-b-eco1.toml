include = ["signoff/chest.limits.toml", "signoff/chest.common.toml"]
name = "chest-b-eco1"
design = "$copy/design.json"
patience = 4

# ECO 1 on revision B: the same patched sources and netlist as revision A's ECO level, and the
# layout that the edit makes from B's final database of release 1.3
[vars]
copy = "build/eco1"
stage = "final"
build = "build/chest-b-eco1"

[files]
synth = "build/chest-eco1/synth.v"
odb = "$build/$stage.odb"
gds = "$build/final.gds"

# The edit's cells move the mean clock arrival enough for at_mean_arrival to pick another register.
# The ports and their budgets are frozen, so both modes count them from the released level's
# reference registers (make eco1-constraints), the constraints that the ECO level's views hand off
[[mode]]
name = "func"
sdc = ["$build/constraints/chest_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/constraints/chest_shift.sdc"]

# the edit adds cells and rewires pins of released ones, and removes none, so nothing is excepted
[frozen]
start = "build/chest-b/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on revision B's signed-off layout keeps every released cell, pin and clock buffer in place"

# targets of the edit
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 400

# B's outline, 257.04 x 152.55 um
[[goal]]
figure = "die_area_um2"
max = 39212
