include = ["signoff/dpe_1100.limits.toml", "signoff/dpe_common.toml", "signoff/dpe_fix_faults.toml"]
design = "design_1100.json"
name = "dpe-1100"

# Release 1.2: the 1.1 GHz speed grade, the patched RTL of release 1.1 laid out afresh. The
# patched RTL and bench are the copy that make writes to build/fix/src from eco/*.patch.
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
