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

# The proposed change to the locked bench for two lanes (make bench-lanes-tb
# writes it): the fill test holds one lane's queue at its room limit while the
# other keeps receiving, then sends depth-3 curves behind the full queue.
[[extra_bench]]
top = "csx_tb"
files = ["model/csx_model_pkg.sv", "tb/csx_tb_pkg.sv", "build/lanes/tb/csx_tb.sv"]
defines = { CSX_LANES = "2" }
plusargs = ["+test=fill +seed=5"]
timescale = "1ns/1ps"
