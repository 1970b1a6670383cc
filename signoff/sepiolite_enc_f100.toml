include = ["signoff/sepiolite_enc_f100.limits.toml", "signoff/sepiolite_enc.common.toml"]
design = "design.json"

# the same layout as the 80 MHz grade
[files]
synth = "build/synth/sepiolite_enc.v"
def = "build/backend/6_final.def"
gds = "build/backend/6_final.gds"

# 100 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/func_f100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_f100.sdc"]

# the workload's activity at the 100 MHz grade's period
[power]
workload = "test=workload +period_ns=10"

# release 2.2's own margin over every endpoint, port paths included, at the
# 100 MHz grade; the limits themselves are those of the specification
[[goal]]
figure = "setup_slack_ns"
min = 0.15

[[goal]]
figure = "hold_slack_ns"
min = 0.05
