include = ["signoff/csx_2l.limits.toml", "signoff/csx_common.toml"]
name = "csx-2l"
design = "design_2l.json"

[vars]
synth = "build/2l/synth/csx.v"
def = "build/2l/pnr/eco.def"
gds = "build/2l/pnr/eco.gds"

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
