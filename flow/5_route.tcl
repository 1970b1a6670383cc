source [file join [file dirname [info script]] common.tcl]

set backend_dir $::env(BACKEND_DIR)

foreach library [concat $::env(LIB_SLOW) $::env(LIB_TYPICAL) $::env(LIB_FAST) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_db $backend_dir/4_cts.odb
source $::env(RC_SETTINGS)
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# design rules with the mode pins free, as in the clock tree stage
set rules_sdc $backend_dir/5_route.rules.sdc
set in [open $::env(SDC_FUNC)]
set out [open $rules_sdc w]
foreach line [split [read $in] \n] {
  if {![string match set_case_analysis* $line]} {
    puts $out $line
  }
}
close $in
close $out
set ::clock_tree_built 1
define_scene slow_func -liberty [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)]
read_sdc $rules_sdc
set_propagated_clock [all_clocks]

# global route
# met5 carries the supply straps alone, and the lower layers give up more
# of their capacity, since pin access and the met4 straps crowd them
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_report_file $backend_dir/5_congestion.rpt -verbose

estimate_parasitics -global_routing
global_route -start_incremental
# Antenna repair later adds cells and wire to some nets, and one net behind
# an antenna buffer ended at 0.756 ns against the 0.75 ns limit at ss
# (run 92), so each slew keeps 10% in hand here.
repair_design -slew_margin 10

# a scene for each corner and mode, as in the clock tree stage
set_mode func
set_mode shift
foreach scene {typical_func fast_func slow_shift typical_shift fast_shift} {
  lassign [split $scene _] corner mode
  define_scene $scene -mode $mode -liberty [concat $::env(LIB_[string toupper $corner]) $::env(MACRO_LIBS)]
}
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# repair on the global routes, with the hold margin of the clock tree stage
# Extraction after detailed routing read the set engine's and the coder's
# worst paths 0.1 ns below this estimate (run 54), so setup keeps that much.
set hold_margin 0.15
set setup_margin 0.1
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# clock leaf slews on the global routes, worst sink of each leaf net
proc leaf_slews {} {
  set rows {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set driver NULL
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$driver ne "NULL"} {
      lappend rows [list $driver [llength [$net getITerms]] $worst]
    }
  }
  return [lsort -real -decreasing -index 2 $rows]
}
set out [open $backend_dir/5_route.leaf_slew.rpt w]
foreach row [leaf_slews] {
  lassign $row driver pins worst
  puts $out [format "%-45s %-28s %3d %.4f" [$driver getName] [[$driver getMaster] getName] [expr {$pins - 1}] $worst]
}
close $out

set report $backend_dir/5_global_route.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns -max >> $report
report_tns -min >> $report
foreach scene {slow_func typical_func fast_func slow_shift typical_shift fast_shift} {
  report_check_types -scenes $scene -max_delay -min_delay -recovery -removal >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]

# antennas
# the SRAM inputs carry an antenna gate area in the run-time LEF only, and
# the repair keeps 30% below each ratio, as one diode a pin fell short
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_antennas -report_file $backend_dir/5_antenna_global.rpt

# decap in every gap that takes one, now that the diodes are placed and before
# any wire is drawn
filler_placement $decap_cells
global_connect
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {__(decap|fill)_} [$master getName]]} {
    set kind [expr {[string match *__decap_* [$master getName]] ? "decap" : "fill"}]
    dict incr counts $kind
    dict incr counts ${kind}_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
puts [format "route: %d decap cells of %.0f um2, %d fill cells of %.0f um2" \
  [dict get $counts decap] [expr {[dict get $counts decap_area] / pow([[ord::get_db_block] getDefUnits], 2)}] \
  [dict get $counts fill] [expr {[dict get $counts fill_area] / pow([[ord::get_db_block] getDefUnits], 2)}]]

# detailed route
# the router's result depends on its thread count, which is pinned here
set_thread_count 4
detailed_route \
  -output_drc $backend_dir/5_route_drc.rpt \
  -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max \
  -verbose 1
check_antennas -report_file $backend_dir/5_antenna.rpt

write_db $backend_dir/5_route.odb
write_def $backend_dir/5_route.def
