# Shared steps of the layout stages

proc load_libraries {} {
  set_thread_count $::env(FLOW_THREADS)
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(LIBS_SS) {
    read_liberty $lib
  }
}

# Slow and fast corners in one session, for the stages that repair hold
proc load_corners {threads} {
  set_thread_count $threads
  define_corners slow fast
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(LIBS_SS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIBS_FF) {
    read_liberty -corner fast $lib
  }
}

proc load_stage {stage} {
  load_libraries
  read_db $::env(BUILD)/$stage/$::env(DESIGN).odb
}

# The constraints leave scan_en free, or hold it at its functional value
proc read_constraints {scan_enable_free} {
  set ::env(SCAN_ENABLE_FREE) $scan_enable_free
  read_sdc $::env(FUNC_SDC)
  source $::env(SET_RC_TCL)
  if {[info exists ::env(PNR_HOOK_TCL)] && $::env(PNR_HOOK_TCL) ne ""} {
    source $::env(PNR_HOOK_TCL)
  }
}

# Worst slack, TNS and the ten worst ends of each corner: setup with scan_en held at 0, hold with
# it free
proc report_stage_timing {file} {
  set scan_enable [get_ports $::env(SCAN_ENABLE)]
  set_case_analysis 0 $scan_enable
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -format end -digits 1 >> $file
  }
  unset_case_analysis $scan_enable
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -format end -digits 1 >> $file
  }
}

proc save_stage {stage} {
  set folder $::env(BUILD)/$stage
  file mkdir $folder
  write_db $folder/$::env(DESIGN).odb
  write_def $folder/$::env(DESIGN).def
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {int(round($microns * [[ord::get_db_block] getDbUnitsPerMicron]))}
}

# DFFHQNx1 has the same D-to-QN function as SDFHx1 with SE low, so the swap needs no inverter.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Area of the union of keep-out boxes inside the union of region boxes, boxes as {x0 y0 x1 y1}
proc covered_area {regions keepouts} {
  set xs {}
  set ys {}
  foreach box [concat $regions $keepouts] {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs $i+1]
    set xm [expr {($xa + $xb) / 2}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys $j+1]
      set ym [expr {($ya + $yb) / 2}]
      if {[box_hit $regions $xm $ym] && [box_hit $keepouts $xm $ym]} {
        set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
      }
    }
  }
  return $area
}

proc box_hit {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc box_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}

# Core of the design as boxes: the die polygon moved in by the core margin
proc core_boxes {} {
  set points {}
  foreach point [[[ord::get_db_block] getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend points [microns $x] [microns $y]
  }
  polygon_boxes [inset_polygon $points $::env(FP_CORE_MARGIN)]
}

# Each corner of a rectilinear polygon moves along the inward normals of its two edges
proc inset_polygon {points distance} {
  set count [expr {[llength $points] / 2}]
  set twice_area 0.0
  for {set k 0} {$k < $count} {incr k} {
    set next [expr {($k + 1) % $count}]
    set twice_area [expr {$twice_area + [lindex $points [expr {2 * $k}]] * [lindex $points [expr {2 * $next + 1}]] \
      - [lindex $points [expr {2 * $next}]] * [lindex $points [expr {2 * $k + 1}]]}]
  }
  set turn [expr {$twice_area > 0 ? 1 : -1}]
  set moved {}
  for {set k 0} {$k < $count} {incr k} {
    set prev [expr {($k + $count - 1) % $count}]
    set next [expr {($k + 1) % $count}]
    lassign [lrange $points [expr {2 * $prev}] [expr {2 * $prev + 1}]] xp yp
    lassign [lrange $points [expr {2 * $k}] [expr {2 * $k + 1}]] x y
    lassign [lrange $points [expr {2 * $next}] [expr {2 * $next + 1}]] xn yn
    set normal_x [expr {$turn * (-[sign [expr {$y - $yp}]] - [sign [expr {$yn - $y}]])}]
    set normal_y [expr {$turn * ([sign [expr {$x - $xp}]] + [sign [expr {$xn - $x}]])}]
    lappend moved [expr {$x + $distance * $normal_x}] [expr {$y + $distance * $normal_y}]
  }
  return $moved
}

proc sign {value} {
  expr {$value > 0 ? 1 : ($value < 0 ? -1 : 0)}
}

# Rectilinear polygon cut into horizontal slabs
proc polygon_boxes {points} {
  set ys {}
  foreach {x y} $points {
    lappend ys $y
  }
  set ys [lsort -real -unique $ys]
  set count [expr {[llength $points] / 2}]
  set boxes {}
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set ya [lindex $ys $j]
    set yb [lindex $ys $j+1]
    set ym [expr {($ya + $yb) / 2}]
    set crossings {}
    for {set k 0} {$k < $count} {incr k} {
      lassign [lrange $points [expr {2 * $k}] [expr {2 * $k + 1}]] xa ya_edge
      set next [expr {($k + 1) % $count}]
      lassign [lrange $points [expr {2 * $next}] [expr {2 * $next + 1}]] xb yb_edge
      if {$xa == $xb && (($ya_edge < $ym && $yb_edge > $ym) || ($ya_edge > $ym && $yb_edge < $ym))} {
        lappend crossings $xa
      }
    }
    set crossings [lsort -real $crossings]
    foreach {xa xb} $crossings {
      lappend boxes [list $xa $ya $xb $yb]
    }
  }
  return $boxes
}

proc keepout_boxes {halo} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
      [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
  }
  return $boxes
}

# Cell area without macros, taps, fill and decap
proc logic_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Every cell that drives a clock net, clock gates included, and every clock net is kept as it
# is, so that no repair on a routed layout resizes, buffers or moves the tree.
proc freeze_clock_tree {stage} {
  set block [ord::get_db_block]
  set tree_cells {}
  set tree_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend tree_cells [[$iterm getInst] getName]
      }
    }
  }
  set_dont_touch [get_nets $tree_nets]
  set_dont_touch [get_cells [lsort -unique $tree_cells]]
  puts "$stage: [llength [lsort -unique $tree_cells]] clock tree cells and [llength $tree_nets] clock nets kept"
}

# Placement snapshots, to tell the cells that a step adds, resizes or moves
proc placement_of {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [placement_of $inst]
  }
  return $state
}

proc changed_cells {state} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $state $name] || [dict get $state $name] ne [placement_of $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalizes the changed cells alone, the rest locked in place, and clears the wires of every
# net that touches one of them or one of the given ports
proc legalize_and_clear {stage cells ports} {
  set block [ord::get_db_block]
  set movable [dict create]
  foreach inst $cells {
    dict set movable [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    dict set nets [$net getName] $net
  }
  set cleared 0
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "$stage: [llength $cells] cells legalized, wires of $cleared of [dict size $nets] nets cleared"
}

# Repair on a routed layout: propagated clocks, the hold buffers that the platform bars, the
# routing layers, the clock tree held as it is and the fill taken out
proc prepare_routed_repair {stage} {
  set_propagated_clock [all_clocks]
  set_dont_use $::env(PLACE_DONT_USE)
  unset_dont_use $::env(ROUTE_HOLD_CELLS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  freeze_clock_tree $stage
  remove_fillers
}

# Detailed route at the router's thread count, then fill
proc route_and_fill {drc_report} {
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set_thread_count $::env(FLOW_THREADS)

  filler_placement $::env(ROUTE_FILL_CELLS)
  global_connect
  check_placement
}

# Setup repair with scan_en held at 0, then hold repair with it free, on the extracted wires of a
# routed layout; the changed cells alone are legalized and their nets routed again. Setup repair
# skips its last steps, which may change the clock tree.
proc repair_routed {stage setup_margin hold_margin} {
  set scan_enable [get_ports $::env(SCAN_ENABLE)]
  set state [snapshot]
  global_route -start_incremental
  set_case_analysis 0 $scan_enable
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  unset_case_analysis $scan_enable
  repair_timing -hold -hold_margin $hold_margin {*}$::env(ROUTE_HOLD_ARGS)
  legalize_and_clear $stage [changed_cells $state] {}
  global_route -end_incremental
}
