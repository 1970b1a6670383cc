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
