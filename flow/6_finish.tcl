source [file join [file dirname [info script]] common.tcl]

set backend_dir $::env(BACKEND_DIR)

read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $backend_dir/5_route.odb

# the routing stage filled every gap, with decap wherever one fits, since
# decap placed after routing can break spacing to the wires
set gaps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {__(fill|decap)_} [[$inst getMaster] getName]]} {
    incr gaps
  }
}
if {$gaps == 0} {
  error "finish: the routed block holds no decap or fill"
}

# the power grid's rules travel in the database, and a trip through DEF loses them
if {[llength [[ord::get_db_block] getGlobalConnects]] == 0} {
  error "finish: the database holds no global connections for the new cells"
}
global_connect
check_placement -verbose

write_db $backend_dir/6_final.odb
write_def $backend_dir/6_final.def

# netlist without the cells that have no logic
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $backend_dir/6_final.v

# figures of the finished block
set block [ord::get_db_block]
set cells 0
set fill 0
foreach inst [$block getInsts] {
  if {[is_filler [$inst getMaster]]} {
    incr fill
  } elseif {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
set die [$block getDieArea]
puts [format "finish: die %.1f x %.1f um, %d cells, %d fill, tap and decap cells" \
  [um [$die dx]] [um [$die dy]] $cells $fill]

# design rules of the routed block at the slow corner, with the mode pins free
set ::clock_tree_built 1
read_sdc $backend_dir/5_route.rules.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_SLOW_RULES)
set report $backend_dir/6_final.rules.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
set violations 0
foreach line [split [exec cat $report] \n] {
  if {[string match *VIOLATED* $line]} {
    incr violations
  }
}
puts "finish: $violations slew, capacitance and fanout violations at the slow corner"

# slowest input slew at each kind of SRAM pin, which the run-time views hold
# to 0.5 ns, beyond the 0.04 ns at which their tables end
set report $backend_dir/6_final.sram_slew.rpt
set out [open $report w]
foreach kind {addr0 addr1 wmask0 din0 csb0 csb1 web0 clk0 clk1} {
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins *.u_macro/$kind*] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew >= $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "%-8s %.3f ns  %s" $kind $worst $worst_pin]
}
close $out
puts [exec cat $report]
