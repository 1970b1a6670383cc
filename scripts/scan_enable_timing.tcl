source [file join [file dirname [info script]] .. flow common.tcl]

# the routed block at one corner, in shift, with the views' parasitics
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# worst late and early path from scan_en, and the slowest edge on its tree
set report $::env(REPORT)
set out [open $report.tmp w]
set source [get_ports scan_en]
foreach side {max min} {
  set path [lindex [find_timing_paths -from $source -path_delay $side -sort_by_slack] 0]
  if {$path eq ""} {
    puts $out "scan_en $side none"
    continue
  }
  puts $out [format "scan_en %s %.4f %s %s" $side [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_name [get_property $path endpoint_clock]]]
}
set worst 0.0
set worst_pin none
set loads 0
# the tree is the port net, the port buffer's net and the nets of its levels
foreach pin [get_pins -of_objects [get_nets {scan_en scan_en_port scan_en_l*}] -filter "direction == input"] {
  incr loads
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $out [format "slew %.4f %s %d" $worst $worst_pin $loads]
puts $out "end"
close $out
file rename -force $report.tmp $report

foreach side {max min} {
  report_checks -from $source -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report.$side
}
