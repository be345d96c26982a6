# Hand-off views of the final layout
#
# VIEW_STEP layout writes the abstract LEF and the SPEF, sdc the constraints of one mode, and timing
# the Liberty model of one corner. Each corner gets a session of its own, since with several
# corners loaded the fast model takes the slow clock-to-output and hides hold at the level above.

source flow/common.tcl

set folder $::env(VIEW_DIR)
file mkdir $folder
set_thread_count $::env(FLOW_THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

if {$::env(VIEW_STEP) eq "layout"} {
  foreach lib $::env(LIBS_SS) {
    read_liberty $lib
  }
  read_db $::env(VIEW_FINAL)/$::env(DESIGN).odb

  write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN).lef

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $folder/$::env(DESIGN).spef

} elseif {$::env(VIEW_STEP) eq "sdc"} {
  foreach lib $::env(LIBS_SS) {
    read_liberty $lib
  }
  read_db $::env(VIEW_FINAL)/$::env(DESIGN).odb
  read_spef $folder/$::env(DESIGN).spef

  # One mode's constraints with the clocks propagated, budgets resolved against the tree
  set ::clock_tree_built 1
  set ::env(SCAN_ENABLE_FREE) 0
  read_sdc $::env(VIEW_MODE_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $folder/$::env(DESIGN)_$::env(VIEW_MODE).sdc
} else {
  set corner $::env(VIEW_CORNER)
  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }
  read_db $::env(VIEW_FINAL)/$::env(DESIGN).odb
  read_spef $folder/$::env(DESIGN).spef

  # The model's arcs must not include the driving cell of the block's own SDC, which the level
  # above replaces with its real drivers, so the constraints come without set_driving_cell.
  set ::clock_tree_built 1
  set ::env(SCAN_ENABLE_FREE) 0
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name $::env(DESIGN)_$corner $folder/$::env(DESIGN)_$corner.lib
}
