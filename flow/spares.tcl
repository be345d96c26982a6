# Spare cells: groups on a grid over the standard-cell area, tied off and fixed

source flow/common.tcl
load_stage scan

set block [ord::get_db_block]
set db [ord::get_db]
set pitch [dbu $::env(SPARE_PITCH)]
set row_count $::env(SPARE_ROWS)

# Group content
#
# The cells go over the group's rows in the order of the settings, each to the shortest row.
set widths [lrepeat $row_count 0]
set layout [lrepeat $row_count {}]
foreach {name count} $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  set stem [string tolower [regsub {_ASAP7_75t_[A-Z]+$} $name ""]]
  for {set k 0} {$k < $count} {incr k} {
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset layout $row end+1 [list $master ${stem}_$k]
    lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
  }
}
set group_width [tcl::mathfunc::max {*}$widths]
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if {$tie_master eq "NULL" || [lsearch -exact $::env(SPARE_CELLS) $::env(SPARE_TIE_CELL)] < 0} {
  error "spares: the tie cell $::env(SPARE_TIE_CELL) is not in the group"
}
puts [format "spares: %d cells a group, rows of %s um" [llength [concat {*}$layout]] \
  [join [lmap width $widths { format %.3f [microns $width] }] " and "]]

# Rows and the sites that taps and macros already hold
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}

set taken [dict create]
proc take {x0 x1 y0 y1} {
  global taken row_height
  for {set y $y0} {$y < $y1} {incr y $row_height} {
    dict lappend taken $y [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {LOCKED FIRM FIXED}} {
    set box [$inst getBBox]
    take [$box xMin] [$box xMax] [$box yMin] [$box yMax]
  }
}

# Free spans of the row that starts at y
proc free_spans {y} {
  global rows_at taken
  if {![dict exists $rows_at $y]} {
    return {}
  }
  set cuts {}
  if {[dict exists $taken $y]} {
    set cuts [lsort -integer -index 0 [dict get $taken $y]]
  }
  set spans {}
  foreach segment [lsort -integer -index 0 [dict get $rows_at $y]] {
    lassign $segment start end
    foreach cut $cuts {
      lassign $cut cut_start cut_end
      if {$cut_end <= $start || $cut_start >= $end} {
        continue
      }
      if {$cut_start > $start} {
        lappend spans [list $start $cut_start]
      }
      set start [expr {max($start, $cut_end)}]
    }
    if {$end > $start} {
      lappend spans [list $start $end]
    }
  }
  return $spans
}

proc overlap {spans others} {
  set common {}
  foreach span $spans {
    lassign $span a0 a1
    foreach other $others {
      lassign $other b0 b1
      set start [expr {max($a0, $b0)}]
      set end [expr {min($a1, $b1)}]
      if {$end > $start} {
        lappend common [list $start $end]
      }
    }
  }
  return $common
}

# Place of a group nearest a grid point, within the point's own square of the grid: the lower
# left corner and the distance, or nothing where the square has no room
proc fit_group {point_x point_y} {
  global rows_at row_height row_count site_width group_width pitch
  set half [expr {$pitch / 2}]
  set group_height [expr {$row_count * $row_height}]
  set best {}
  foreach y [dict keys $rows_at] {
    set dy [expr {$y + $group_height / 2 - $point_y}]
    if {abs($dy) > $half} {
      continue
    }
    set spans [free_spans $y]
    for {set row 1} {$row < $row_count} {incr row} {
      set spans [overlap $spans [free_spans [expr {$y + $row * $row_height}]]]
    }
    foreach span $spans {
      lassign $span start end
      if {$end - $start < $group_width} {
        continue
      }
      set x [expr {min(max($point_x - $group_width / 2, $start), $end - $group_width)}]
      set x [expr {$start + (($x - $start) / $site_width) * $site_width}]
      set dx [expr {$x + $group_width / 2 - $point_x}]
      if {abs($dx) > $half} {
        continue
      }
      set distance [expr {hypot($dx, $dy)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $x $y $distance]
      }
    }
  }
  return $best
}

# Grid
#
# Points stand every SPARE_PITCH um over the core's bounding box, centred on it. A point on a
# macro, its halo, the notch or outside the core moves to the nearest room in its square, or is
# dropped where there is none.
set xs {}
set ys {}
foreach box [core_boxes] {
  lassign $box x0 y0 x1 y1
  lappend xs [dbu $x0] [dbu $x1]
  lappend ys [dbu $y0] [dbu $y1]
}
set core_x [tcl::mathfunc::min {*}$xs]
set core_y [tcl::mathfunc::min {*}$ys]
set core_width [expr {[tcl::mathfunc::max {*}$xs] - $core_x}]
set core_height [expr {[tcl::mathfunc::max {*}$ys] - $core_y}]
set columns [expr {$core_width / $pitch}]
set lines [expr {$core_height / $pitch}]
set first_x [expr {$core_x + ($core_width - $columns * $pitch + $pitch) / 2}]
set first_y [expr {$core_y + ($core_height - $lines * $pitch + $pitch) / 2}]

set placed {}
set dropped 0
set moved 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set point_x [expr {$first_x + $column * $pitch}]
    set point_y [expr {$first_y + $line * $pitch}]
    set fit [fit_group $point_x $point_y]
    if {$fit eq ""} {
      incr dropped
      continue
    }
    lassign $fit x y distance
    if {$distance > [dbu 1.0]} {
      incr moved
    }
    take $x [expr {$x + $group_width}] $y [expr {$y + $row_count * $row_height}]
    lappend placed [list $x $y $point_x $point_y]
  }
}
puts "spares: [expr {$columns * $lines}] grid points, [llength $placed] groups, $moved moved over 1 um, $dropped dropped"

# Groups
#
# Every input of a group, the flops' clock, scan enable, data and scan input among them, is on the
# group's tie net, driven by its first tie cell. Every output is open.
set spares {}
set tie_nets {}
file mkdir $::env(BUILD)/spares
set report [open $::env(BUILD)/spares/groups.txt w]
puts $report "group\tx_um\ty_um\tgrid_x_um\tgrid_y_um"
set index 0
foreach entry $placed {
  lassign $entry x y point_x point_y
  set group [format "spare_g%02d" $index]
  set tie_net [odb::dbNet_create $block ${group}_lo]
  lappend tie_nets $tie_net
  set members {}
  for {set row 0} {$row < $row_count} {incr row} {
    set row_y [expr {$y + $row * $row_height}]
    set orient [lindex [dict get $rows_at $row_y] 0 2]
    set cell_x $x
    foreach cell [lindex $layout $row] {
      lassign $cell master suffix
      set inst [odb::dbInst_create $block $master ${group}_$suffix]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      set cell_x [expr {$cell_x + [$master getWidth]}]
      lappend members $inst
    }
  }
  set driver [$block findInst ${group}_[string tolower [regsub {_ASAP7_75t_[A-Z]+$} [$tie_master getName] ""]]_0]
  [$driver getFirstOutput] connect $tie_net
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  set spares [concat $spares $members]
  puts $report [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $group [microns $x] [microns $y] [microns $point_x] [microns $point_y]]
  incr index
}
close $report
global_connect

# Legalization among the taps
#
# Every other cell still stands where the scan stage's rough placement left it. So that the
# legalizer sees only the spares, the taps and the macros, the other cells are held off the die
# while it runs, and then put back where they were.
set before [dict create]
foreach inst $spares {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set held {}
set aside [list [expr {-[dbu 10.0]}] [expr {-[dbu 10.0]}]]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $before [$inst getName]]} {
    lappend held [list $inst [$inst getLocation]]
    $inst setLocation {*}$aside
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $held {
  lassign $entry inst location
  $inst setPlacementStatus PLACED
  $inst setLocation {*}$location
}

set shifted 0
foreach inst $spares {
  if {[dict get $before [$inst getName]] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr shifted
  }
}
puts "spares: $shifted cells moved by legalization"

# Fixed, and kept from repair
#
# The flops get no don't-touch, since the clock tree builder stops on a don't-touch flop. Their
# clock is on the tie net, so the tree never reaches them.
foreach inst $spares {
  $inst setPlacementStatus FIRM
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

if {[llength $placed] != $::env(SPARE_GROUPS)} {
  error "spares: the grid gives [llength $placed] groups, the settings $::env(SPARE_GROUPS)"
}
save_stage spares
