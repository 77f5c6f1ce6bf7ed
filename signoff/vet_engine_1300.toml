include = ["signoff/vet_engine_1300.limits.toml", "signoff/power_sources.toml", "signoff/vet_engine_common.toml"]
design = "design_1300.json"
patience = 3

[files]
synth = "build/vet_engine_1300/synth/vet_engine.v"
def = "build/vet_engine_1300/final/vet_engine.def"
gds = "build/vet_engine_1300/final/vet_engine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "769" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
