include = ["signoff/sepiolite_enc_f100.limits.toml", "signoff/sepiolite_enc.common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/sepiolite_enc.v"
def = "build/eco/backend/6_final.def"
gds = "build/eco/backend/6_final.gds"

[frozen]
start = "build/backend/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "the change rewires a revision tie cell and spare cells of the routed base in metal, and adds, removes or moves no cell"

# A metal-only change must keep both grades, and the 100 MHz grade binds.
[[mode]]
name = "func"
sdc = ["constraints/func_f100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_f100.sdc"]

# the workload's activity at the 100 MHz grade's period
[power]
workload = "test=workload +period_ns=10"
