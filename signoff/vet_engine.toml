include = ["signoff/vet_engine.limits.toml", "signoff/power_sources.toml", "signoff/vet_engine_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/vet_engine/synth/vet_engine.v"
def = "build/vet_engine/final/vet_engine.def"
gds = "build/vet_engine/final/vet_engine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "851" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
