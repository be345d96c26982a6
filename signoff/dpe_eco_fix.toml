include = ["signoff/dpe.limits.toml", "signoff/dpe_common.toml", "signoff/dpe_eco_fix_frozen.toml"]
design = "eco/design.json"
name = "dpe-eco-fix"

# Release 1.1: the functional ECO of the I/O ECO revision
[files]
synth = "build/fix/synth/dpe.v"
def = "build/dpe_eco_fix/final/dpe.def"
gds = "build/dpe_eco_fix/final/dpe.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func_eco.sdc"]
vars = { SCAN_ENABLE_FREE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ECO budgets: completion inputs and the descriptor interface, readies included
[[timing.port]]
name = ["cpl_valid", "cpl_tag*", "cpl_beat*", "cpl_last", "cpl_error", "cpl_data*", "cpl_ready"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["desc_valid", "desc_data*", "desc_flush_valid", "desc_ready", "desc_flush_ready"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
