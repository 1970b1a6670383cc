source [file join [file dirname [info script]] settings.tcl]

set layout_dir $::env(LAYOUT_DIR)

proc read_libraries {} {
  foreach lib [concat $::env(CELL_LIB) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_physical {} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc read_stage {name} {
  read_libraries
  read_db $::layout_dir/$name.odb
  read_timing
}

proc write_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

# slow corner, derated by the constraints
proc read_timing {} {
  read_sdc $::env(SDC_FUNC)
  source $::env(RC_SETTINGS)
  set_dont_use $::dont_use
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# macro inside the named wrapper
proc wrapper_macro {wrapper} {
  foreach inst [macro_instances] {
    if {[string match "${wrapper}?$::macro_leaf" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro found in $wrapper"
}

# scan twin of a flop master, or an empty string
proc scan_twin {master} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> library cell]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${library}s$cell]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

proc is_filler {master} {
  return [regexp {__(tap|fill|decap)} [$master getName]]
}
