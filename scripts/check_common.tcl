# Settings from the environment and the final layout, shared by the own checks' OpenROAD sessions

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "own check: $name is not set"
  }
  return $::env($name)
}

proc need_readable {files} {
  foreach file $files {
    if {![file readable $file]} {
      error "own check: cannot read $file"
    }
  }
}

proc read_layout {layout} {
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_lef [need TECH_LEF]
    foreach lef [concat [need SC_LEFS] [need MACRO_LEFS]] {
      read_lef $lef
    }
    read_def $layout
  }
}
