# Landing checks on the placed design: constraints, macros, supplies, legality

source flow/common.tcl
load_stage place
read_constraints 0

set failures {}
set out [open $::env(BUILD)/place/landing_checks.rpt w]
proc verdict {name ok text} {
  global out failures
  puts $out [format "%-4s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    lappend failures $name
  }
}

# Unconstrained endpoints, functional mode as sign-off reads it
#
# check_setup also lists the first stages of the reset synchronizers, whose only check is a
# set_max_delay from the reset pin. Sign-off counts that bound as a constraint, so an endpoint
# counts here only if no timed path ends on it.
check_setup -verbose > $::env(BUILD)/place/check_setup.rpt
set listed {}
set report [open $::env(BUILD)/place/check_setup.rpt]
set in_list 0
foreach line [split [read $report] \n] {
  if {[string match "Warning:*unconstrained endpoint*" $line]} {
    set in_list 1
  } elseif {$in_list && [regexp {^\s+(\S+)$} $line -> pin]} {
    lappend listed $pin
  } else {
    set in_list 0
  }
}
close $report
set unconstrained {}
foreach pin $listed {
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    set object [get_ports -quiet $pin]
  }
  if {$object eq "" || [llength [find_timing_paths -path_delay max -to $object]] == 0} {
    lappend unconstrained $pin
  }
}
verdict "unconstrained ends" [expr {[llength $unconstrained] == 0}] \
  "[llength $unconstrained] with no timed path ([llength $listed] listed by check_setup, the others bounded by set_max_delay)"

# Macros
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [core_boxes]
set macros {}
set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  lassign $corners x0 y0 x1 y1
  set inside [expr {[covered_area $core [list $corners]] >= ($x1 - $x0) * ($y1 - $y0) - 1e-6}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {!$inside || !$on_grid || !$fixed || [$inst getOrient] ni {R0 MY}} {
    lappend bad [$inst getName]
  }
  foreach other $macros {
    if {[covered_area [list $other] [list $corners]] > 0} {
      lappend bad [$inst getName]
    }
  }
  lappend macros $corners
}
verdict "macros" [expr {[llength $bad] == 0}] \
  "[llength $macros] macros inside the core, fixed, on grid, R0 or MY, apart[expr {[llength $bad] ? "; not: [lindex $bad 0]" : ""}]"

# Supplies: every cell's supply pins on VDD or VSS, and each grid in one piece
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
        incr loose
      }
    }
  }
}
verdict "supply pins" [expr {$loose == 0}] "$loose supply pins off VDD and VSS"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -error_file $::env(BUILD)/place/grid_$net.rpt}]}]
  verdict "grid $net" $ok [expr {$ok ? "all shapes and pins joined" : "open, see grid_$net.rpt"}]
}

# Legal placement
set ok [expr {![catch {check_placement -report_file_name $::env(BUILD)/place/check_placement.rpt}]}]
verdict "placement" $ok [expr {$ok ? "legal" : "faults in check_placement.rpt"}]

close $out
if {[llength $failures]} {
  error "landing checks failed: [join $failures {, }]"
}
