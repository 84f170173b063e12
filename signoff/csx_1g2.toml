include = ["signoff/csx_1g2.limits.toml", "signoff/csx_common.toml"]
name = "csx-1g2"
design = "design_1g2.json"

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
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "833" }

# drop-in for release 1.2
# The reference is release 1.1's routed layout, rebuilt from its commit and
# checked against its hash; release 1.2 changed nothing of these items.
[frozen]
start = "build/ref/build/pnr/eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "the 1.2 GHz grade replaces release 1.2 in the parent's slot: same outline, port list, pin shapes and order, and supply straps on M8 and M9"
