include = ["signoff/dpe.limits.toml", "signoff/dpe_common.toml", "signoff/dpe_faults.toml",
  "signoff/dpe_fix_faults.toml", "signoff/dpe_metal_faults.toml", "signoff/dpe_mends_faults.toml",
  "signoff/dpe_turns_faults.toml", "signoff/dpe_walk_faults.toml"]
design = "design.json"

[files]
synth = "build/dpe/synth/dpe.v"
def = "build/dpe/final/dpe.def"
gds = "build/dpe/final/dpe.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SCAN_ENABLE_FREE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
