include = ["signoff/maracaibo_rc.limits.toml", "signoff/maracaibo_rc_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

# MODES
# One set of constraints serves both speed grades, with the core period of the 1.0625 GHz grade.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "941" }
