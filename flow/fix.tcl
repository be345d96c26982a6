# Functional ECO on a routed revision: the patch cells of the new synthesis, placed and routed

source flow/common.tcl

# Both corners
load_corners $::env(FIX_THREADS)
read_db $::env(FIX_START)
set block [ord::get_db_block]
set folder $::env(FIX_FINAL)
file mkdir $folder

# As in the repair stage, hold is repaired with scan_en free and setup with it held at 0, and
# input ports get the extra hold margin.
set ::clock_tree_built 1
set ::env(PORT_HOLD_MARGIN) $::env(ROUTE_PORT_HOLD_MARGIN)
read_constraints 1
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Frozen clock tree. A metal-only ECO keeps the fill where it is.
set metal [expr {[info exists ::env(FIX_METAL)] && $::env(FIX_METAL)}]
if {$metal} {
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  freeze_clock_tree fix
} else {
  prepare_routed_repair fix
}

# Edits under incremental global routing
set base_state [snapshot]
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc fix_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc fix_cell {name master pins near} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "fix: cannot create $name of $master"
  }
  foreach {pin net} $pins {
    set found [$block findNet $net]
    if {$found eq "NULL"} {
      error "fix: no net $net for $name/$pin"
    }
    [$inst findITerm $pin] connect $found
  }
  lappend ::fix_new_cells $inst
  dict set ::fix_near $name $near
}

proc fix_rewire {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "fix: no instance $inst_name or net $net_name"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc fix_remove {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "fix: no instance $inst_name"
  }
  odb::dbInst_destroy $inst
}

proc fix_remove_net {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "fix: no net $net_name"
  }
  odb::dbNet_destroy $net
}

set fix_near [dict create]
if {$metal} {
  source flow/fix_metal.tcl
  metal_inventory
  set base_cells [base_layers]
  set wires_before [wire_signatures]
}
source $::env(FIX_EDITS)
puts "fix: [llength $fix_new_cells] cells added, [llength $fix_touched_nets] nets rewired"

# Metal only: spares in place of new cells, then the registers' clocks and scan, the constants,
# routing and hold on spare delay cells
if {$metal} {
  set assigned [metal_assign]
  foreach name $fix_new_cells {
    set cell [dict get $metal_cells $name]
    if {[dict get $cell kind] eq "register"} {
      metal_register $name [lindex [dict get $assigned $name] 0] [dict get $cell source]
    }
  }
  metal_constants
  clear_and_route [concat $fix_touched_nets $metal_touched] $folder/drc_patch.rpt
  define_process_corner -ext_model_index 0 X
  extract_and_read $folder/patch.spef
  report_stage_timing $folder/timing_patch.rpt

  metal_slew $folder $::env(FIX_METAL_SLEW_ROUNDS)
  set checked [metal_hold $folder $wires_before $::env(FIX_METAL_HOLD_MARGIN) $::env(FIX_METAL_HOLD_ROUNDS)]
  if {[base_layers] ne $base_cells} {
    error "fix: a cell was added, removed, moved or resized"
  }

  set moved [moved_nets $wires_before [wire_signatures]]
  write_list $folder/nets_changed.txt [concat $fix_touched_nets $metal_touched $moved]
  set made [patch_endpoints [concat $fix_touched_nets $metal_touched]]
  metal_new_timing $folder/timing_new.rpt $made
  metal_report $folder/spares.rpt
  puts "fix: [llength $metal_used] spares used, [llength $moved] nets with moved wires, $checked endpoints checked for hold"
}

# Release 1.1: new cells, placed, routed and repaired, then fill
if {!$metal} {
  # New cells start at the mean place of the cells that they connect to, in a few passes so that
  # a chain of new cells follows its placed neighbours. Wide nets (the range of an invalidation
  # goes to every compare) are left out, since their mean lies in the middle of the die. A cell
  # with only wide nets starts at the register that its logic feeds.
  set placed [dict create]
  set pin_limit $::env(FIX_PLACE_NET_PINS)
  for {set pass 0} {$pass < 9} {incr pass} {
    if {$pass == 8} {
      foreach inst $fix_new_cells {
        if {![dict exists $placed [$inst getName]]} {
          set near [$block findInst [dict get $fix_near [$inst getName]]]
          lassign [$near getLocation] x y
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          dict set placed [$inst getName] 1
        }
      }
      break
    }
    foreach inst $fix_new_cells {
      if {[dict exists $placed [$inst getName]]} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $pin_limit} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[lsearch -exact $fix_new_cells $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} {
            continue
          }
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
    }
  }
  if {[dict size $placed] != [llength $fix_new_cells]} {
    error "fix: [expr {[llength $fix_new_cells] - [dict size $placed]}] new cells have no placed neighbour"
  }

  legalize_and_clear fix [changed_cells $base_state] {}
  set cleared 0
  foreach name $fix_touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "fix: wires of $cleared rewired nets cleared"
  global_connect
  global_route -end_incremental

  detailed_route -output_drc $folder/drc_patch.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

  # Timing on extracted wires
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $folder/patch.spef
  read_spef $folder/patch.spef
  report_stage_timing $folder/timing_patch.rpt

  # Repair on the extracted wires
  repair_routed fix $::env(FIX_SETUP_MARGIN) $::env(FIX_HOLD_MARGIN)

  detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

  # Fill
  filler_placement $::env(ROUTE_FILL_CELLS)
  global_connect
  check_placement
}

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
