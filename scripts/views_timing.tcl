set results [open $::env(RESULTS) w]
set scratch [file dirname $::env(RESULTS)]

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# the sign-off constraints count port budgets from the built tree
if {$::env(SOURCE_CONSTRAINTS)} {
  set ::clock_tree_built 1
}
puts "constraints: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "constraints: read"
if {$::env(SOURCE_CONSTRAINTS)} {
  set_propagated_clock [all_clocks]
}

# common-path credit in a path's report, 0 where it has none, and the delays of
# the drivers at its clock and data ports, none for a port without a driver
proc path_report {arguments clock_port data_port} {
  report_checks {*}$arguments -format full_clock_expanded -digits 4 > $::scratch/path.rpt
  set in [open $::scratch/path.rpt]
  set text [read $in]
  close $in
  set found {}
  if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
    lappend found [expr {abs($credit)}]
  } else {
    lappend found 0.0
  }
  foreach port [list $clock_port $data_port] {
    set pattern "(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+\[v^\]\\s+[string map {[ \\[ ] \\]} $port] \\(in\\)"
    if {[regexp $pattern $text -> delay]} {
      lappend found $delay
    } else {
      lappend found none
    }
  }
  return $found
}

set memories [get_cells -quiet -filter "is_memory == 1" *]
puts $results "memories [llength $memories]"

proc on_memory {path} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property [get_property $pin instance] is_memory]} {
      return 1
    }
  }
  return 0
}

# worst slack of the mode, and whether an SRAM is on that path
foreach side {max min} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  puts $results [format "worst %s %.4f %d" $side [get_property $path slack] [on_memory $path]]
}

# whether any path of the ports passes an SRAM, whose view is typical only
proc meets_memory {end ports direction side} {
  if {[llength $::memories] == 0} {
    return 0
  }
  set memory_pins [get_pins -of_objects $::memories -filter "direction == [expr {$direction eq "input" ? "input" : "output"}]"]
  set through [expr {$direction eq "input" ? "-to" : "-through"}]
  return [expr {[llength [find_timing_paths $end $ports $through $memory_pins -path_delay $side]] > 0}]
}

# worst path between registers and macros, which both constraint sets time alike
set inner [concat [all_registers] $memories]
foreach side {max min} {
  set path [lindex [find_timing_paths -from $inner -to $inner -path_delay $side -sort_by_slack] 0]
  if {$path eq ""} {
    puts $results "inner $side none"
  } else {
    puts $results [format "inner %s %.4f" $side [get_property $path slack]]
  }
}

proc port_slew {port side} {
  return [expr {max([get_property $port slew_${side}_rise], [get_property $port slew_${side}_fall])}]
}

# Worst port path of each interface by direction, late and early, with the
# slews at its clock and data ports. Each edge at the port has its own row,
# because the rising and falling tables of a pin are separate arcs and the
# worst edge alone would leave the other unread.
# ROW_PORTS may hold one port for a row, to time the same port as another session
set row_ports [dict create]
if {[info exists ::env(ROW_PORTS)] && $::env(ROW_PORTS) ne ""} {
  set in [open $::env(ROW_PORTS)]
  foreach line [split [read $in] "\n"] {
    if {[llength $line] == 5} {
      dict set row_ports [lrange $line 0 3] [lindex $line 4]
    }
  }
  close $in
}
foreach pattern $::env(PORT_GROUPS) {
  foreach direction {input output} {
    set group_ports [get_ports -quiet -filter "direction == $direction" $pattern]
    if {[llength $group_ports] == 0} {
      continue
    }
    set end [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      foreach edge {rise fall} {
        set ports $group_ports
        if {[dict exists $row_ports [list $pattern $direction $side $edge]]} {
          set ports [get_ports [dict get $row_ports [list $pattern $direction $side $edge]]]
        }
        set edge_end [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
        set paths [find_timing_paths $edge_end $ports -path_delay $side]
        if {[llength $paths] == 0} {
          puts $results "port $pattern $direction $side $edge none"
          continue
        }
        set path [lindex $paths 0]
        set port [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
        set clock [get_property $path [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
        set clock_port [get_property $clock sources]
        lassign [path_report [list $edge_end [get_full_name $port] -path_delay $side] \
          [get_full_name $clock_port] [get_full_name $port]] credit clock_delay data_delay
        puts $results [format "port %s %s %s %s %.4f %s %s %.4f %d %s %.4f %.4f %s %s" $pattern $direction $side $edge \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]] $credit \
          [meets_memory $end $ports $direction $side] [get_name $clock] \
          [get_property $clock_port slew_${side}_rise] [port_slew $port $side] $clock_delay $data_delay]
      }
    }
  }
}
close $results

# the ports' slews under their drivers, as ideal ramps for a second session
if {[info exists ::env(PORT_SLEWS)] && $::env(PORT_SLEWS) ne ""} {
  set out [open $::env(PORT_SLEWS) w]
  foreach port [all_inputs] {
    foreach side {max min} {
      foreach edge {rise fall} {
        puts $out [format "set_input_transition -%s -%s %.6f \[get_ports {%s}\]" $edge $side \
          [get_property $port slew_${side}_${edge}] [get_full_name $port]]
      }
    }
  }
  close $out
}
