# Hold repair at both corners, global and detailed routing, fill

source flow/common.tcl

# Both corners
#
# Setup is judged at the slow corner and hold at both, the fast one binding. Each SRAM input
# needs 50 ps of hold by its Liberty, which the repair meets with buffers in the pin channels.
load_corners $::env(FLOW_THREADS)
read_db $::env(BUILD)/cts/$::env(DESIGN).odb

# Hold is repaired with scan_en free, so that the shift paths are timed too, and setup with
# scan_en held at 0, as sign-off's functional mode times it. Input ports get the extra hold
# margin that the functional constraints describe.
set ::clock_tree_built 1
set ::env(PORT_HOLD_MARGIN) $::env(ROUTE_PORT_HOLD_MARGIN)
read_constraints 1
set scan_enable [get_ports $::env(SCAN_ENABLE)]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform bars every cell with xp in its name, the hold buffers among them.
unset_dont_use $::env(ROUTE_HOLD_CELLS)

# Hold repair
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
check_placement

# Global route
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set folder $::env(BUILD)/route
file mkdir $folder
global_route -congestion_report_file $folder/congestion.rpt

# Repair on the global routes
estimate_parasitics -global_routing
repair_design
set_case_analysis 0 $scan_enable
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
unset_case_analysis $scan_enable

# Only ends under the target are repaired again. The repair otherwise pads ends that already meet
# it, about 3,000 buffers on the new estimates; ROUTE_HOLD_ARGS has the tool's own option against that.
repair_timing -hold -hold_margin $::env(ROUTE_GRT_HOLD_MARGIN) {*}$::env(ROUTE_HOLD_ARGS)

# Macro clock buffer sizes
#
# On placement estimates the macros meet the registers of their leaves, but the routed wire up
# the channel to a macro's buffer is slower, and the staging banks came out 5 ps after the latest
# register. Each buffer takes the size from CTS_MACRO_BUFFERS that brings its macro closest to
# the mean arrival at the registers of its sibling leaves. Sizes only grow from the tree's own,
# so the slew at the macro pins does not get worse.
estimate_parasitics -global_routing
foreach buffer [get_cells *_clock_buffer] {
  set parent [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
  set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  set macro_pin [lindex [get_pins -of_objects $output -filter "direction == input"] 0]
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects $parent -filter "direction == input"] {
    set leaf [get_cells -of_objects $pin]
    if {$leaf eq $buffer || ![get_property $leaf is_buffer]} {
      continue
    }
    set leaf_net [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]
    foreach sink [get_pins -of_objects $leaf_net -filter "direction == input"] {
      if {[get_property $sink is_register_clock]} {
        set total [expr {$total + [get_property $sink arrival_max_rise]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    continue
  }
  set target [expr {$total / $count}]

  set best ""
  foreach cell $::env(CTS_MACRO_BUFFERS) {
    replace_cell $buffer $cell
    set miss [expr {abs([get_property $macro_pin arrival_max_rise] - $target)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $cell $miss]
    }
  }
  replace_cell $buffer [lindex $best 0]
  puts [format "route: %s %s, macro at %.1f ps, registers of its leaves at %.1f ps" [get_full_name $buffer] \
    [lindex $best 0] [get_property $macro_pin arrival_max_rise] $target]
}

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -min -digits 1 > $folder/global_route.rpt
report_tns -min -digits 1 >> $folder/global_route.rpt
set_case_analysis 0 $scan_enable
report_worst_slack -max -digits 1 >> $folder/global_route.rpt
report_tns -max -digits 1 >> $folder/global_route.rpt

# Antennas
#
# The kit's technology LEF has no antenna rules, so this finds nothing today. It stays so that
# a changed LEF is caught.
set antennas [check_antennas -report_file $folder/antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $folder/antenna_after.rpt
}

# Detailed route and fill
route_and_fill $folder/drc.rpt

save_stage route

# Timing on the global routes, for the stage's record; sign-off and the clock check extract
estimate_parasitics -global_routing
report_stage_timing $folder/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
