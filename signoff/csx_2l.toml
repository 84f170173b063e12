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

# drop-in for release 2.0
# The reference is release 2.0's routed layout, rebuilt from its commit and
# checked against its hash.
[frozen]
start = "build/ref-2l/build/2l/pnr/eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "release 2.1 replaces release 2.0 in the parent's slot, so it keeps 2.0's outline, port list, pin shapes and order, and supply straps on M8 and M9"
