# Parasitics of the final layout as SPEF, for the clock check

source [file join [file dirname [info script]] check_common.tcl]

set layout [need CHECK_LAYOUT]
set rules [need EXTRACTION_RULES]
set spef [need CHECK_SPEF]
need_readable [concat $layout $rules]

read_layout $layout

# The timer takes extracted wires only from a SPEF that is read back, as sign-off does. Left
# in the extracting session, most wire capacitance is missing (4.7 fF on the clk root net
# against 40 fF in the SPEF).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "extract: wrote $spef"
