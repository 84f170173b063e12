include = ["signoff/csx.limits.toml", "signoff/csx_common.toml"]
design = "design.json"

[vars]
synth = "build/synth/csx.v"
def = "build/pnr/eco.def"
gds = "build/pnr/eco.gds"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"

# the core period in ps, which the constraints read
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "909" }
