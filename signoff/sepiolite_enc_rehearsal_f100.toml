include = ["signoff/sepiolite_enc_f100.limits.toml", "signoff/sepiolite_enc.common.toml"]
design = "build/eco/rehearsal/design.json"

# ECO rehearsal on the 2.2 base
[files]
synth = "build/eco/rehearsal/synth/sepiolite_enc.v"
def = "build/eco/rehearsal/backend/6_final.def"
gds = "build/eco/rehearsal/backend/6_final.gds"

[frozen]
start = "build/backend/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "the rehearsal moves revision bits 1 and 2 to the other output of their tie cells and wires a spare flop, nor2 and inverter where they stand, in metal only"

# 100 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/func_f100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_f100.sdc"]

# the spares are wired where they stand
[[goal]]
figure = "cells_added"
max = 0

# no cell of the base is taken out
[[goal]]
figure = "cells_removed"
max = 0

# every cell keeps its master
[[goal]]
figure = "cells_resized"
max = 0

# every cell keeps its place
[[goal]]
figure = "cells_moved"
max = 0

# two revision nets and the flag's nine, with room for four neighbours
[[goal]]
figure = "nets_rerouted"
max = 15

# setup margin of the base at the 100 MHz grade
[[goal]]
figure = "setup_slack_ns"
min = 0.15

# hold margin of the base at the 100 MHz grade
[[goal]]
figure = "hold_slack_ns"
min = 0.05

# the workload's activity at the 100 MHz grade's period
[power]
workload = "test=workload +period_ns=10"
