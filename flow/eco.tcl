# ECO on the routed base: descriptor pins to the south edge, raised port budgets

source flow/common.tcl

# Both corners
load_corners $::env(ECO_THREADS)
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set folder $::env(ECO_BUILD)/final
file mkdir $folder

# Constraints of the ECO revision
#
# As in the route stage, hold is repaired with scan_en free and setup with it held at 0, and
# input ports get the extra hold margin.
set ::clock_tree_built 1
set ::env(PORT_HOLD_MARGIN) $::env(ROUTE_PORT_HOLD_MARGIN)
set ::env(SCAN_ENABLE_FREE) 1
read_sdc $::env(ECO_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Frozen clock tree
prepare_routed_repair eco

# Edits under incremental global routing
set base_state [snapshot]
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Descriptor pins
#
# One row on M5 tracks of the south edge, ECO_PIN_TRACKS apart, from the southwest corner east
# and in the bit order of the base row on the west edge.
set ports {}
foreach pattern $::env(ECO_PORTS) {
  foreach port [get_ports $pattern] {
    lappend ports [get_full_name $port]
  }
}
set ports [lsort -dictionary -unique $ports]

set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$grid getGridPatternX 0] origin count pitch
set step [expr {$pitch * $::env(ECO_PIN_TRACKS)}]
set start [dbu [expr {$::env(FP_CORE_MARGIN) + $::env(ECO_PIN_CORNER_CLEARANCE)}]]
set position [expr {$origin + int(round(double($start - $origin) / $pitch)) * $pitch}]
foreach port $ports {
  place_pin -pin_name $port -layer M5 -location [list [microns $position] 0.042]
  set position [expr {$position + $step}]
}
puts "eco: [llength $ports] descriptor pins on the south edge up to x = [microns [expr {$position - $step}]] um"

# The port buffers stay where they are, at most about 40 um from their new pins, so that no
# placed cell moves; only the port nets are routed again.
legalize_and_clear eco [changed_cells $base_state] $ports
global_route -end_incremental

detailed_route -output_drc $folder/drc_pins.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Timing on extracted wires
#
# The timer takes extracted wires only from a SPEF that is read back. Repair works on these
# wires, because the global-route estimates read far worse than sign-off on paths that the ECO
# does not touch (the base route stage's worst setup slack is -49 ps there, sign-off's +12 ps).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $folder/pins.spef
read_spef $folder/pins.spef

report_stage_timing $folder/timing_pins.rpt

# Repair on the extracted wires
repair_routed eco $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)

detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Fill
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement

# Final database, DEF and netlist
write_db $folder/$::env(DESIGN).odb
write_def $folder/$::env(DESIGN).def
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $folder/$::env(DESIGN).v

# Timing of the result, for the stage's record
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $folder/final.spef
read_spef $folder/final.spef
report_stage_timing $folder/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
