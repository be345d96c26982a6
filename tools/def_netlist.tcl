# Netlist of a placed DEF for the equivalence check: laypnr -exit tools/def_netlist.tcl
# with DEF_FILE, NETLIST_FILE and the views in LEF_FILES.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Taps, end caps and fill have no logic and no Liberty view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
