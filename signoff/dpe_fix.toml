include = ["signoff/dpe.limits.toml", "signoff/dpe_common.toml", "signoff/dpe_fix_faults.toml",
  "signoff/dpe_fix_frozen.toml"]
design = "eco/design.json"
name = "dpe-fix"

# Release 1.1: the functional ECO of the base revision. The patched RTL and bench are a copy that
# make writes to build/fix/src from eco/*.patch.
[files]
synth = "build/fix/synth/dpe.v"
def = "build/dpe_fix/final/dpe.def"
gds = "build/dpe_fix/final/dpe.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SCAN_ENABLE_FREE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
