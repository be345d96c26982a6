include = ["signoff/dpe.limits.toml", "signoff/dpe_common.toml"]
design = "design.json"
name = "dpe-eco"

[files]
synth = "build/dpe/synth/dpe.v"
def = "build/dpe_eco/final/dpe.def"
gds = "build/dpe_eco/final/dpe.gds"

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

# The ECO starts from the routed base. It keeps the clock tree, the outline, every pin but the
# descriptor interface's and the place of every cell, macros included.
[frozen]
start = "build/dpe/final/dpe.def"
keep = ["clock_tree", "outline", "pins", "placement"]
except = ["desc_valid", "desc_data*", "desc_ready", "desc_flush_valid", "desc_flush_ready"]
reason = "the ECO moves the descriptor interface's 196 pins from the lower west edge to the west half of the south edge"
