include = ["signoff/sepiolite_enc_f100.limits.toml", "signoff/sepiolite_enc.common.toml"]
design = "build/eco/revision_2_1/design.json"

# release 2.1: the revision change in metal on the rebuilt 2.0 base
[files]
synth = "build/eco/revision_2_1/synth/sepiolite_enc.v"
def = "build/eco/revision_2_1/backend/6_final.def"
gds = "build/eco/revision_2_1/backend/6_final.gds"

[frozen]
start = "build/backend/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 2.1 moves two revision bits to the other output of their own tie cells in metal, and adds, removes or moves no cell"

# 100 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/func_f100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_f100.sdc"]

# No cell changes. The four tie nets of revision bits 1 and 2 are rerouted,
# and the router may move up to four neighbouring wires to fit them.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8

# the workload's activity at the 100 MHz grade's period
[power]
workload = "test=workload +period_ns=10"
