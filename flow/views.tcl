# Hand-off views of the final layout
#
# VIEW_STEP layout writes the abstract LEF and the SPEF, sdc the constraints of one mode, and timing
# the Liberty model of one corner. Each corner gets a session of its own, since with several
# corners loaded the fast model takes the slow clock-to-output and hides hold at the level above.

source flow/common.tcl

# The abstract obstructs the whole bounding box on every layer, the notch included, where the
# top places the PCIe transaction-layer block. Each obstruction becomes the two boxes of the L,
# taken from the die outline of the final DEF (notch at the northeast).
proc obstruct_l_only {lef def} {
  set file [open $def]
  while {[gets $file line] >= 0} {
    if {[regexp {^DIEAREA (.*);} $line -> points]} {
      break
    }
  }
  close $file
  set corners [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $points]
  set xs {}
  set ys {}
  foreach {- x y} $corners {
    lappend xs $x
    lappend ys $y
  }
  set width [tcl::mathfunc::max {*}$xs]
  set height [tcl::mathfunc::max {*}$ys]
  set notch ""
  foreach x $xs y $ys {
    if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
      set notch [list $x $y]
    }
  }
  if {[llength $corners] != 18 || $notch eq ""} {
    error "views: the die outline is not an L with one notch: $points"
  }
  set units [expr {double([lindex [regexp -inline {UNITS DISTANCE MICRONS (\d+)} [exec head -c 2000 $def]] 1])}]
  lassign [lmap value [list $width $height {*}$notch] { format %.10g [expr {$value / $units}] }] w h nx ny

  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set count 0
  set out {}
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;} $line -> indent x y]
        && abs($x - $w) < 1e-3 && abs($y - $h) < 1e-3} {
      lappend out "${indent}RECT  0 0 $w $ny ;" "${indent}RECT  0 $ny $nx $h ;"
      incr count
    } else {
      lappend out $line
    }
  }
  if {$count == 0} {
    error "views: no obstruction of the whole box ($w x $h um) in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file [join $out \n]
  close $file
  puts "views: $count obstructions cut to the L, notch from ($nx, $ny) um"
}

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
  obstruct_l_only $folder/$::env(DESIGN).lef $::env(VIEW_FINAL)/$::env(DESIGN).def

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
