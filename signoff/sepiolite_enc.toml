include = ["signoff/sepiolite_enc.limits.toml", "signoff/sepiolite_enc.common.toml"]
design = "design.json"

[files]
synth = "build/synth/sepiolite_enc.v"
def = "build/backend/6_final.def"
gds = "build/backend/6_final.gds"

# 80 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# release 2.2's own margin over every endpoint, port paths included, at the
# 80 MHz grade; the limits themselves are those of the specification
[[goal]]
figure = "setup_slack_ns"
min = 0.15

[[goal]]
figure = "hold_slack_ns"
min = 0.05
