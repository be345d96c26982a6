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
# descriptor interface's and the place of every cell but those pins' port buffers, macros included.
[frozen]
start = "build/dpe/final/dpe.def"
keep = ["clock_tree", "outline", "pins", "placement"]
except = [
  "desc_valid", "desc_data*", "desc_ready", "desc_flush_valid", "desc_flush_ready",
  "input12019", "output12137", "output12138", "output12139", "output12140", "output12141",
  "output12142", "output12143", "output12144", "output12145", "output12146", "output12147",
  "output12148", "output12149", "output12150", "output12151", "output12152", "output12153",
  "output12154", "output12155", "output12156", "output12157", "output12158", "output12159",
  "output12160", "output12161", "output12162", "output12163", "output12164", "output12165",
  "output12166", "output12167", "output12168", "output12169", "output12170", "output12171",
  "output12172", "output12173", "output12174", "output12175", "output12176", "output12177",
  "output12178", "output12179", "output12180", "output12181", "output12182", "output12183",
  "output12184", "output12185", "output12186", "output12187", "output12188", "output12189",
  "output12190", "output12191", "output12192", "output12193", "output12194", "output12195",
  "output12196", "output12197", "output12198", "output12199", "output12200", "output12201",
  "output12202", "output12203", "output12204", "output12205", "output12206", "output12207",
  "output12208", "output12209", "output12210", "output12211", "output12212", "output12213",
  "output12214", "output12215", "output12216", "output12217", "output12218", "output12219",
  "output12220", "output12221", "output12222", "output12223", "output12224", "output12225",
  "output12226", "output12227", "output12228", "output12229", "output12230", "output12231",
  "output12232", "output12233", "output12234", "output12235", "output12236", "output12237",
  "output12238", "output12239", "output12240", "output12241", "output12242", "output12243",
  "output12244", "output12245", "output12246", "output12247", "output12248", "output12249",
  "output12250", "output12251", "output12252", "output12253", "output12254", "output12255",
  "output12256", "output12257", "output12258", "output12259", "output12260", "output12261",
  "output12262", "output12263", "output12264", "output12265", "output12266", "output12267",
  "output12268", "output12269", "output12270", "output12271", "output12272", "output12273",
  "output12274", "output12275", "output12276", "output12277", "output12278", "output12279",
  "output12280", "output12281", "output12282", "output12283", "output12284", "output12285",
  "output12286", "output12287", "output12288", "output12289", "output12290", "output12291",
  "output12292", "output12293", "output12294", "output12295", "output12296", "output12297",
  "output12298", "output12299", "output12300", "output12301", "output12302", "output12303",
  "output12304", "output12305", "output12306", "output12307", "output12308", "output12309",
  "output12310", "output12311", "output12312", "output12313", "output12314", "output12315",
  "output12316", "output12317", "output12318", "output12319", "output12320", "output12321",
  "output12322", "output12323", "output12324", "output12325", "output12326", "output12327",
  "output12328", "output12329", "output12330", "rebuffer9704"
]
reason = "the ECO moves the descriptor interface from the lower west edge to the west half of the south edge, and the port buffer of each of its 196 pins next to the new pin"
