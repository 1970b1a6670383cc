read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(BLOCK_LIB)
read_verilog $::env(NETLIST)
link_design $::env(TOP)

puts "constraints: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "constraints: read"

# worst path from each input and to each output, late and early
set report $::env(REPORT)
set out [open $report.tmp w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set end [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set path [lindex [find_timing_paths $end $port -path_delay $side -sort_by_slack] 0]
    if {$path eq ""} {
      puts $out "port $name $direction $side none"
      continue
    }
    set clock [get_property $path [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
    puts $out [format "port %s %s %s %.4f %s %s %s" $name $direction $side [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [expr {$clock eq "" ? "none" : [get_name $clock]}]]
  }
}
puts $out "end"
close $out
file rename -force $report.tmp $report
