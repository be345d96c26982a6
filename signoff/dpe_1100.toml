include = ["signoff/dpe_1100.limits.toml", "signoff/dpe_common.toml", "signoff/dpe_fix_faults.toml",
  "signoff/dpe_metal_faults.toml", "signoff/dpe_mends_faults.toml",
  "signoff/dpe_turns_faults.toml", "signoff/dpe_walk_faults.toml"]
design = "design_1100.json"
name = "dpe-1100"

# The 1.1 GHz speed grade: the RTL laid out at 909 ps. The bench is the copy that make writes to
# build/bench/src from tb/ and the bench patches of eco/.
[files]
synth = "build/dpe_1100/synth/dpe.v"
def = "build/dpe_1100/final/dpe.def"
gds = "build/dpe_1100/final/dpe.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func_1100.sdc"]
vars = { SCAN_ENABLE_FREE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
