# Parasitics of the final layout as SPEF, for the clock check

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "extract: $name is not set"
  }
  return $::env($name)
}

set layout [need CHECK_LAYOUT]
set rules [need EXTRACTION_RULES]
set spef [need CHECK_SPEF]
foreach file [concat $layout $rules] {
  if {![file readable $file]} {
    error "extract: cannot read $file"
  }
}

if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef [need TECH_LEF]
  foreach lef [concat [need SC_LEFS] [need MACRO_LEFS]] {
    read_lef $lef
  }
  read_def $layout
}

# The timer takes extracted wires only from a SPEF that is read back, as sign-off does. Left
# in the extracting session, most wire capacitance is missing (4.7 fF on the clk root net
# against 40 fF in the SPEF).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "extract: wrote $spef"
