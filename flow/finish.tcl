# Final database, DEF and netlist of the routed layout

source flow/common.tcl
load_stage repair

global_connect
check_placement
save_stage final

# Netlist for the gate-level simulations, without the cells that have no function
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(BUILD)/final/$::env(DESIGN).v
