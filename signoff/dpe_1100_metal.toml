include = ["signoff/dpe_1100_metal.limits.toml", "signoff/dpe_common.toml", "signoff/dpe_metal_faults.toml"]
design = "design_1100_metal.json"
name = "dpe-1100-metal"

# Release 1.3: the metal-only ECO of the spare layout. The fixed RTL and bench are the copy that
# make writes to build/metal/src, and the netlist that equivalence compares with is that RTL
# synthesized again for the ECO.
[files]
synth = "build/dpe_1100_metal/synth/dpe.v"
def = "build/dpe_1100_metal/final/dpe.def"
gds = "build/dpe_1100_metal/final/dpe.gds"

[frozen]
start = "build/dpe_1100_spare/final/dpe.def"
keep = ["base_layers", "pins", "outline", "ports"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func_1100.sdc"]
vars = { SCAN_ENABLE_FREE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
