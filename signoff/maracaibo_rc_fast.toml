include = ["signoff/maracaibo_rc_fast.limits.toml", "signoff/maracaibo_rc_common.toml"]
name = "maracaibo_rc_fast"
design = "build/fast/design.json"
patience = 4

# The fast grade judges the same layout as the 1.0625 GHz grade. Its design file differs only in the core period,
# which the bench and the power runs take from it.
[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "870" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "870" }
