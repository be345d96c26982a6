# Floorplan: L-shaped die, macros, pins, taps
#
# The die is a true polygon: the router's floorplan, rows, taps and grid all accept a
# rectilinear outline, so the notch needs no blockages or obstructions.

source flow/common.tcl
load_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set db [ord::get_db]
set halo $::env(FP_MACRO_HALO)
set margin $::env(FP_CORE_MARGIN)
set channel $::env(FP_CHANNEL)
set back_gap $::env(FP_BACK_GAP)

# Cell area, with every flop as its scan twin
set synth_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set synth_area [expr {$synth_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
  }
  set scan_area [expr {$scan_area + $area}]
}
set cell_target [expr {$scan_area * (1 + $::env(FP_AREA_GROWTH))}]
set free_target [expr {$cell_target / ($::env(FP_UTILIZATION) / 100.0)}]

# Macro groups
proc macros_of {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

set groups [dict create \
  shadow [macros_of fakeregfile_128x64] \
  window [macros_of fakeram_256x64] \
  context [macros_of fakeram_256x128 $::env(FP_GROUP_CONTEXT)] \
  staging [macros_of fakeram_256x128 $::env(FP_GROUP_STAGING)] \
  cache [macros_of fakeram_256x128 $::env(FP_GROUP_CACHE)]]
foreach {group count} {shadow 1 window 4 context 2 staging 4 cache 4} {
  if {[llength [dict get $groups $group]] != $count} {
    error "floorplan: found [llength [dict get $groups $group]] $group macros, expected $count"
  }
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Macro plan for a die of width x height
#
# Northwest: context pair, window pair two high, shadow, all flush with the north edge.
# Bottom half: cache pairs after the output-stage strip at the west, staging pairs
# before the ring-node strip at the east, both flush with the south edge. The two macros
# of a pair face their pins across one channel (the west one MY, the east one R0), and
# pairs stand back to back.
proc macro_plan {width height} {
  global groups margin channel back_gap
  set left $margin
  set right [expr {$width - $margin}]
  set bottom $margin
  set top [expr {$height - $margin}]
  set plan {}

  lassign [dict get $groups context] c0 c1
  lassign [size_of $c0] w h
  set x [put plan $c0 $left [expr {$top - $h}] MY up down]
  set x [put plan $c1 [expr {$x + $w + $channel}] [expr {$top - $h}] R0 up down]
  set x [expr {$x + $w + $back_gap}]

  lassign [dict get $groups window] w0 w1 w2 w3
  lassign [size_of $w0] w h
  foreach {upper lower orient} [list $w0 $w2 MY $w1 $w3 R0] {
    set x [put plan $upper $x [expr {$top - $h}] $orient up down]
    set y [lindex $plan end 2]
    put plan $lower $x [expr {$y - $back_gap - $h}] $orient up down
    set x [expr {$x + $w + ($orient eq "MY" ? $channel : $back_gap)}]
  }

  set shadow [dict get $groups shadow]
  lassign [size_of $shadow] w h
  put plan $shadow $x [expr {$top - $h}] MY up down

  lassign [dict get $groups cache] x0 x1 x2 x3
  lassign [size_of $x0] w h
  set x [expr {$left + $::env(FP_WEST_STRIP)}]
  foreach {inst orient step} [list $x0 MY $channel $x1 R0 $back_gap $x2 MY $channel $x3 R0 0] {
    set x [put plan $inst $x $bottom $orient up up]
    set x [expr {$x + $w + $step}]
  }

  lassign [dict get $groups staging] s0 s1 s2 s3
  set x [expr {$right - $::env(FP_EAST_STRIP) - $w}]
  foreach {inst orient step} [list $s3 R0 $channel $s2 MY $back_gap $s1 R0 $channel $s0 MY 0] {
    set x [put plan $inst $x $bottom $orient down up]
    set x [expr {$x - $w - $step}]
  }
  return $plan
}

# Adds a macro to the plan and returns its x. Once the tracks exist, each pin centre is
# moved onto an M5 track in x and an M4 track in y, in the given directions, so that
# channels and stacking gaps only grow.
proc put {plan_name inst x y orient x_way y_way} {
  upvar $plan_name plan
  global tracks_ready m5_origin m5_step m4_origin m4_step
  if {$tracks_ready} {
    set master [$inst getMaster]
    lassign [first_pin_centre $master] pin_x pin_y
    if {$orient eq "MY"} {
      set pin_x [expr {[$master getWidth] - $pin_x}]
    }
    set x [microns [expr {[snap [expr {[dbu $x] + $pin_x}] $m5_origin $m5_step $x_way] - $pin_x}]]
    set y [microns [expr {[snap [expr {[dbu $y] + $pin_y}] $m4_origin $m4_step $y_way] - $pin_y}]]
  }
  lappend plan [list $inst $x $y $orient]
  return $x
}

proc snap {value origin step direction} {
  set k [expr {($value - $origin) / double($step)}]
  set k [expr {$direction eq "up" ? ceil($k - 1e-9) : ($direction eq "down" ? floor($k + 1e-9) : round($k))}]
  expr {int($origin + $k * $step)}
}

proc first_pin_centre {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

set tracks_ready 0

proc outline_points {width height} {
  set notch_x [expr {$width / 2}]
  set notch_y [expr {$height / 2}]
  list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height
}

proc core_points {width height} {
  global margin
  set notch_x [expr {$width / 2 - $margin}]
  set notch_y [expr {$height / 2 - $margin}]
  set right [expr {$width - $margin}]
  set top [expr {$height - $margin}]
  list $margin $margin $right $margin $right $notch_y $notch_x $notch_y $notch_x $top $margin $top
}

proc plan_keepouts {plan} {
  global halo
  set boxes {}
  foreach entry $plan {
    lassign $entry inst x y
    lassign [size_of $inst] w h
    lappend boxes [list [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $w + $halo}] [expr {$y + $h + $halo}]]
  }
  return $boxes
}

proc free_area_of {width height} {
  set core [polygon_boxes [core_points $width $height]]
  expr {[box_area $core] - [covered_area $core [plan_keepouts [macro_plan $width $height]]]}
}

# Outline from the free area
#
# Height steps by two rows and width by two sites, so that the notch falls on a row edge and
# a site edge. The smallest height whose free area reaches the target is taken, and the
# search starts from the macros with about 30% for their halos.
set row_pitch 0.54
set site_pitch 0.108
set aspect $::env(FP_ASPECT)
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [size_of $inst] w h
    set macro_area [expr {$macro_area + $w * $h}]
  }
}
proc die_of {rows} {
  global row_pitch site_pitch aspect
  set height [expr {$rows * $row_pitch}]
  set width [expr {round($aspect * $height / $site_pitch) * $site_pitch}]
  list $width $height
}

# Since RTL freeze the outline is fixed by FP_DIE_ROWS and no longer follows the netlist.
if {$::env(FP_DIE_ROWS) ne ""} {
  set rows $::env(FP_DIE_ROWS)
} else {
  set guess [expr {sqrt(($free_target + 1.3 * $macro_area) / (0.75 * $aspect))}]
  set rows [expr {int(ceil($guess / $row_pitch))}]
  while {[free_area_of {*}[die_of $rows]] < $free_target} {
    incr rows
  }
  while {[free_area_of {*}[die_of [expr {$rows - 1}]]] >= $free_target} {
    incr rows -1
  }
}
lassign [die_of $rows] die_width die_height
set free_area [free_area_of $die_width $die_height]

set tallest 0.0
foreach inst [dict get $groups staging] {
  lassign [size_of $inst] w h
  set tallest [expr {max($tallest, $h)}]
}
set arm_height [expr {$die_height / 2 - 2 * $margin}]
if {$arm_height < $tallest + $halo} {
  error "floorplan: east arm of [format %.2f $arm_height] um cannot hold the staging macros"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [outline_points $die_width $die_height] \
  -core_area [core_points $die_width $die_height]
source $::env(TRACKS_TCL)

# Macros on the tracks of their pins
proc track_pattern {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  list $origin $step
}

lassign [track_pattern M5 x] m5_origin m5_step
lassign [track_pattern M4 y] m4_origin m4_step
set tracks_ready 1
foreach entry [macro_plan $die_width $die_height] {
  lassign $entry inst x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# M5 over open pin strips
#
# The register file's own M4 obstruction stops 0.1 um short of its pin edge, where the SRAMs'
# covers the whole block. The router then drops vias straight onto its pins, whose M4 landings
# come within 13 nm of the ends of the block's M4 supply bars (end-of-line, corner and wide-metal
# spacing), and joins neighbouring pins on M5. Blocking M5 over that strip leaves access on M4
# from the channel, as at the SRAMs.
proc open_pin_strip {master} {
  set strip 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M4"} {
      set strip [expr {$strip == 0 ? [$box xMin] : min($strip, [$box xMin])}]
    }
  }
  return $strip
}

set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [set strip [open_pin_strip $master]] == 0} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
  }
  puts "floorplan: M5 blocked over the [microns $strip] um pin strip of [$inst getName]"
}

# Taps, with halos kept free of rows
tapcell -distance $::env(FP_TAP_DISTANCE) \
  -tapcell_master $::env(FP_TAP_CELL) \
  -endcap_master $::env(FP_TAP_CELL) \
  -halo_width_x $halo \
  -halo_width_y $halo

# Pins by interface
#
# Buses go on every second track of M4 (upright edges) or M5 (flat edges), in bit order,
# from a start point along the edge. Each pin lies inside the die against its edge, or just off
# it on the notch faces.
proc bit_order {ports} {
  lsort -dictionary $ports
}

proc place_pin_row {ports edge start step_sign} {
  global die_width die_height
  set tracks $::env(FP_PIN_TRACKS)
  if {$edge in {west notch_west}} {
    set layer M4
    lassign [track_pattern M4 y] origin step
  } else {
    set layer M5
    lassign [track_pattern M5 x] origin step
  }
  set step [expr {$step * $tracks}]
  set position [snap [dbu $start] $origin [expr {$step / $tracks}] nearest]
  set depth 0.042

  # The router takes the notch for an obstruction, so a pin that touches a notch face shorts it.
  # Pins there stand back from the face by more than the wide-metal spacing.
  set notch_depth [expr {$depth + $::env(FP_NOTCH_PIN_SETBACK)}]
  foreach port $ports {
    set along [microns $position]
    switch $edge {
      north { set location [list $along [expr {$die_height - $depth}]] }
      south { set location [list $along $depth] }
      west { set location [list $depth $along] }
      notch_west { set location [list [expr {$die_width / 2 - $notch_depth}] $along] }
      notch_south { set location [list $along [expr {$die_height / 2 - $notch_depth}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location
    set position [expr {$position + $step_sign * $step}]
  }
  return [microns $position]
}

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  bit_order [lsort -unique $names]
}

set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
set corner_clearance 2.0

# completion bus around the notch's inner corner, low half up the west notch edge
set cpl_data [ports cpl_data*]
set cpl_low [lrange $cpl_data 0 255]
set cpl_high [lrange $cpl_data 256 end]
set next [place_pin_row $cpl_high notch_south [expr {$notch_x + $corner_clearance}] 1]
set next [place_pin_row [lreverse $cpl_low] notch_west [expr {$notch_y + $corner_clearance}] 1]
set cpl_control [ports cpl_valid cpl_ready cpl_tag* cpl_beat* cpl_last cpl_error]
set next [place_pin_row $cpl_control notch_west [expr {$next + 0.5}] 1]

# core clock and reset, then translation, invalidation and read request ports
set next [place_pin_row [ports clk rst_n] notch_west [expr {$next + 1.0}] 1]
set next [place_pin_row [ports ats_*] notch_west [expr {$next + 1.0}] 1]
set next [place_pin_row [ports invc_*] notch_west [expr {$next + 1.0}] 1]
set next [place_pin_row [ports req_*] notch_west [expr {$next + 1.0}] 1]
if {$next > $die_height - $corner_clearance} {
  error "floorplan: the host-link pins overrun the west edge of the notch"
}

# doorbells over the open part of the northwest quarter
set shadow_box [[dict get $groups shadow] getBBox]
set open_west [expr {[microns [$shadow_box xMax]] + $halo}]
set doorbell [ports db_*]
set doorbell_span [expr {[llength $doorbell] * 0.048 * $::env(FP_PIN_TRACKS)}]
place_pin_row $doorbell north [expr {($open_west + $notch_x - $doorbell_span) / 2}] 1

# descriptors on the lower west edge, from the southwest corner up
place_pin_row [ports desc_valid desc_ready desc_flush_* desc_data*] west [expr {$margin + $corner_clearance}] 1

# register ring and test on the east half of the south edge, ring at the east end
set east [expr {$die_width - $margin - $corner_clearance}]
set next [place_pin_row [lreverse [ports ring_out_*]] south $east -1]
set next [place_pin_row [lreverse [ports ring_in_*]] south [expr {$next - 1.0}] -1]
set next [place_pin_row [ports ring_clk ring_rst_n] south [expr {$next - 1.0}] -1]
set next [place_pin_row [lreverse [ports scan_out*]] south [expr {$next - 1.0}] -1]
set next [place_pin_row [lreverse [ports scan_in*]] south [expr {$next - 1.0}] -1]
set next [place_pin_row [ports scan_en test_mode] south [expr {$next - 1.0}] -1]
if {$next < $notch_x} {
  error "floorplan: ring and test pins run into the west half of the south edge"
}

# Every port placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place on the plan"
  }
}

save_stage floorplan

# Derived numbers
set core_area [box_area [core_boxes]]
set keepout_area [covered_area [core_boxes] [keepout_boxes $halo]]
set free_area [expr {$core_area - $keepout_area}]
set out [open $::env(BUILD)/floorplan/outline.json w]
puts $out "{"
puts $out "  \"synthesized_cell_area_um2\": [format %.1f $synth_area],"
puts $out "  \"scan_cell_area_um2\": [format %.1f $scan_area],"
puts $out "  \"area_growth\": $::env(FP_AREA_GROWTH),"
puts $out "  \"cell_area_target_um2\": [format %.1f $cell_target],"
puts $out "  \"utilization_pct\": $::env(FP_UTILIZATION),"
puts $out "  \"free_area_target_um2\": [format %.1f $free_target],"
puts $out "  \"free_area_um2\": [format %.1f $free_area],"
puts $out "  \"macro_area_um2\": [format %.1f $macro_area],"
puts $out "  \"keepout_area_um2\": [format %.1f $keepout_area],"
puts $out "  \"core_area_um2\": [format %.1f $core_area],"
puts $out "  \"die_width_um\": [format %.3f $die_width],"
puts $out "  \"die_height_um\": [format %.3f $die_height],"
puts $out "  \"notch_corner_um\": \[[format %.3f [expr {$die_width / 2}]], [format %.3f [expr {$die_height / 2}]]\],"
puts $out "  \"die_area_um2\": [format %.1f [expr {$die_width * $die_height}]],"
puts $out "  \"outline_area_um2\": [format %.1f [expr {0.75 * $die_width * $die_height}]]"
puts $out "}"
close $out
