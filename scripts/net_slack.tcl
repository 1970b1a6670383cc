source [file join [file dirname [info script]] .. flow common.tcl]

# the finished block, extracted behind its trees
read_libraries
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# the nets that the ECO stage touched or rerouted
set names {}
set in [open $::env(ECO_REPORT)]
foreach line [split [read $in] \n] {
  if {[regexp {^eco: \d+ nets touched: (.*)$} $line -> list] || [regexp {of them untouched: (.+)$} $line -> list]} {
    foreach name [split $list ,] {
      lappend names [string trim $name]
    }
  }
}
close $in
if {[llength $names] == 0} {
  error "net_slack: no nets in $::env(ECO_REPORT)"
}

# worst path through each net, or none where a constant drives it
set out [open $::env(REPORT) w]
foreach name $names {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    error "net_slack: no net $name"
  }
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    lappend drivers "[get_full_name $pin] ([get_property [get_cells -of_objects $pin] ref_name])"
  }
  set paths [find_timing_paths -through $net -path_delay $::env(CHECK) -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $out [format "%s %s: no timing path, driven by %s" $::env(CHECK) $name [join $drivers {, }]]
  } else {
    set path [lindex $paths 0]
    puts $out [format "%s %s: slack %.3f ns to %s, driven by %s" $::env(CHECK) $name [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [join $drivers {, }]]
  }
}
close $out
