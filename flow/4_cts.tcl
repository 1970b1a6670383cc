source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]

set backend_dir $::env(BACKEND_DIR)

foreach library [concat $::env(LIB_SLOW) $::env(LIB_TYPICAL) $::env(LIB_FAST) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_db $layout_dir/3_place.odb
source $::env(RC_SETTINGS)
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
hold_scan_enable_tree

# design rules with the mode pins free
# sign-off holds every net to its slew limit, also the nets behind scan_en
# and test_mode; case analysis makes these constant and the repair passes
# them over, so this pass reads the functional constraints without it
set rules_sdc $backend_dir/4_cts.rules.sdc
set in [open $::env(SDC_FUNC)]
set out [open $rules_sdc w]
foreach line [split [read $in] \n] {
  if {![string match set_case_analysis* $line]} {
    puts $out $line
  }
}
close $in
close $out
define_scene slow_func -liberty [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)]
read_sdc $rules_sdc
estimate_parasitics -placement
repair_design

# the scan, repair and rule buffers are still to be legalized
detailed_placement
fix_spares

# a scene for each corner and mode, the SRAMs in every one with their typical view
# shift has scenes of its own, because the functional constraints hold
# scan_en at 0 and so leave the paths between the chains' flops untimed;
# set_mode drops the rules' constraints, and slow_func passes to mode func
set_mode func
set_mode shift
foreach scene {typical_func fast_func slow_shift typical_shift fast_shift} {
  lassign [split $scene _] corner mode
  define_scene $scene -mode $mode -liberty [concat $::env(LIB_[string toupper $corner]) $::env(MACRO_LIBS)]
}

proc read_constraints {} {
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
}

read_constraints

# trees
# A unit's clock gate stands with its logic, and its sinks may lie across
# the die, so the gated tree doubled back on the main one. Copies of a gate
# beside its far sinks took the mean insertion at ss from 4.45 to 4.11 ns,
# which the port paths pay as OCV with no shared clock path (run 49).
# The skew bound stays above the 0.31 to 0.37 ns that the builder keeps back
# for legalizing and routing. Below it, at 0.15 ns, every branch got up to
# nine delay buffers, 11 to 14 levels and 4.4 ns of insertion at placement.
# clkbuf_4 is left out, since as a delay or trunk buffer it cost 0.35 ns of
# insertion over clkbuf_8.
# The edge at every register pin is aimed at 0.2 ns at ss (4/5 of
# -max_sink_slew), about 0.12 ns at tt against the 150 ps limit: leaves of 30
# flops on clkbuf_8 left 95 pins up to 154 ps at tt, and a leaf of 25 flops
# spread over 200 by 435 um reached 307 ps on clkbuf_16 (run 105). With that
# aim the tree is built of clkbuf_16 alone, and clusters may take up to 40
# flops, where the aim allows. With clkbuf_8 as well the builder's latency
# was 3.61 to 3.89 ns at ss and the pixel inputs kept +0.121 ns of setup;
# with clkbuf_16 alone 3.53 to 3.72 ns and +0.186 ns (run 105).
set cts_start [clock seconds]
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_16} \
  -max_skew 0.3 \
  -sink_clustering_size 40 \
  -max_sink_slew 0.25 \
  -clone_clock_gates
puts "cts: tree built in [expr {[clock seconds] - $cts_start}] s"

# SRAMs against their capture flops
# the tree builder may put the SRAMs on a branch of their own and clock them
# well ahead of the flops beside them, so a macro that leads its capture flops
# by more than sram_clock_lead at either corner is moved onto a buffer of its
# own at the depth of those flops' leaf, and the branch that it leaves is
# taken out
set sram_clock_lead 0.1

proc wrapper_of {macro} {
  return [string range [$macro getName] 0 end-[string length ".$::macro_leaf"]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# clk1 and capture flop arrivals: late at the slow corner, early at the fast one
proc sram_arrivals {macro} {
  set wrapper [wrapper_of $macro]
  set flops [get_pins -quiet $wrapper.*/CLK]
  if {[llength $flops] == 0} {
    error "cts: no flops beside [$macro getName]"
  }
  set pin [get_pins [$macro getName]/clk1]
  return [list \
    [get_property $pin arrival_max_rise] [mean [lmap flop $flops {get_property $flop arrival_max_rise}]] \
    [get_property $pin arrival_min_rise] [mean [lmap flop $flops {get_property $flop arrival_min_rise}]]]
}

proc report_sram_clocks {file} {
  set out [open $file w]
  puts $out [format "%-8s %10s %10s %10s %10s %8s %8s" wrapper clk1_late flops_late clk1_early flops_early lead_late lead_early]
  foreach macro [macro_instances] {
    lassign [sram_arrivals $macro] pin_late flop_late pin_early flop_early
    puts $out [format "%-8s %10.3f %10.3f %10.3f %10.3f %8.3f %8.3f" [wrapper_of $macro] \
      $pin_late $flop_late $pin_early $flop_early [expr {$flop_late - $pin_late}] [expr {$flop_early - $pin_early}]]
  }
  close $out
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# removes clock buffers up the tree while they drive nothing, and counts them
proc prune_branch {net} {
  set removed 0
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set buffer [clock_driver $net]
    if {$buffer eq "NULL" || ![string match *clkbuf* [[$buffer getMaster] getName]]} {
      break
    }
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
    incr removed
  }
  return $removed
}

proc capture_leaf {macro} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [string match "[wrapper_of $macro].*" [$inst getName]]} {
      dict incr counts [[$clock_pin getNet] getName]
    }
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  return [[ord::get_db_block] findNet $leaf]
}

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
report_sram_clocks $backend_dir/4_cts.sram_tree.rpt
puts [exec cat $backend_dir/4_cts.sram_tree.rpt]

set mended 0
set pruned 0
set sram_clock_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach macro [macro_instances] {
  lassign [sram_arrivals $macro] pin_late flop_late pin_early flop_early
  if {$flop_late - $pin_late <= $sram_clock_lead && $flop_early - $pin_early <= $sram_clock_lead} {
    continue
  }
  # A buffer of its own, driven from the net that drives the capture flops'
  # leaf buffer, stands at the same depth as that leaf. The macro's two clock
  # pins on the leaf net itself once gave its flops a 401 ps edge at tt (run
  # 105).
  set leaf [capture_leaf $macro]
  set parent [[[clock_driver $leaf] findITerm A] getNet]
  set wrapper [wrapper_of $macro]
  set buffer [odb::dbInst_create [ord::get_db_block] $sram_clock_master sram_clock_buf_$wrapper]
  set net [odb::dbNet_create [ord::get_db_block] sram_clock_$wrapper]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  set pin_box [[$macro findITerm clk0] getBBox]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  foreach pin {clk0 clk1} {
    set iterm [$macro findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    incr pruned [prune_branch $old]
  }
  puts "cts: [$macro getName] led its flops, now on a buffer beside it driven from [$parent getName]"
  incr mended
}
puts "cts: $mended SRAMs moved onto buffers beside them at their capture flops' leaf depth, $pruned tree buffers removed"
if {$mended > 0} {
  estimate_parasitics -placement
}

proc report_stage {file} {
  close [open $file w]
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_tns -max >> $file
  report_tns -min >> $file
  foreach scene {slow_func typical_func fast_func slow_shift typical_shift fast_shift} {
    set out [open $file a]
    puts $out "\nscene $scene"
    close $out
    report_check_types -scenes $scene -max_delay -min_delay -recovery -removal >> $file
    report_clock_latency -scenes $scene >> $file
  }
  report_clock_skew -setup >> $file
  report_clock_skew -hold >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -scene slow_func -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -scene fast_func -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -scene fast_shift -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $file
}

# The pixel port's buffers and every cell on their inner nets, the port
# registers among them, are locked where they stand, so that the later
# legalizations keep each register beside its buffer.
set held_cells 0
foreach port_name [concat $pixel_input_ports pix_tready] {
  set port_net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
    set inside [[$buffer findITerm [expr {$port_name eq "pix_tready" ? "A" : "X"}]] getNet]
    foreach other [$inside getITerms] {
      if {[$other getInst] ne $buffer} {
        [$other getInst] setPlacementStatus LOCKED
        incr held_cells
      }
    }
    $buffer setPlacementStatus LOCKED
    incr held_cells
  }
}
puts "cts: $held_cells pixel port cells locked in place"

# Pixel input registers on taps of their own, one buffer after the
# receiver's leaf. With the port buffers beside the pins the inputs kept
# +0.55 ns of setup at ss and -0.08 ns of hold at ff (run 88). The port
# buffers are delay cells, whose delay grows 2.3 times from ff to ss against
# the clock path's 2.7, and the later tap gives setup back at the clock
# path's rate. One four-fold tap for all the registers left +0.230 ns of
# setup at ss and +0.048 ns of hold at ff, and one eight-fold tap +0.139 and
# +0.083 ns, each outside the release's goals (run 92), so the registers
# are split by height between two four-fold taps.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $pixel_input_tap]
set registers {}
foreach port_name $pixel_input_ports {
  set buffer [[lindex [[[$block findBTerm $port_name] getNet] getITerms] 0] getInst]
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set register [$iterm getInst]
      lappend registers [list $register [[$register getBBox] yMin]]
    }
  }
}
set registers [lsort -integer -index 1 $registers]
set half [expr {[llength $registers] / 2}]

# The tree builder may split the registers over two leaves of the
# receiver's clock. Both taps then hang on the leaf that holds most of them.
set leaf_loads [dict create]
foreach item $registers {
  dict incr leaf_loads [[[lindex $item 0] findITerm CLK] getNet]
}
set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaf_loads] 0]
foreach {net loads} $leaf_loads {
  puts "cts: [$net getName] clocks $loads pixel input registers"
}
set tap_index 0
foreach group [list [lrange $registers 0 [expr {$half - 1}]] [lrange $registers $half end]] {
  set tap [odb::dbInst_create $block $tap_master pixel_input_tap_$tap_index]
  set tap_net [odb::dbNet_create $block pixel_input_tap_clk_$tap_index]
  $tap_net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach item $group {
    set register [lindex $item 0]
    set clock_pin [$register findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $tap_net
    incr sum_x [[$register getBBox] xMin]
    incr sum_y [[$register getBBox] yMin]
  }
  [$tap findITerm A] connect $leaf
  [$tap findITerm X] connect $tap_net
  [$block findRegion pixel_input] addInst $tap
  $tap setLocation [expr {$sum_x / [llength $group] + [dbu 12.0]}] [expr {$sum_y / [llength $group]}]
  $tap setPlacementStatus PLACED
  $tap setDoNotTouch 1
  incr tap_index
}
puts "cts: [llength $registers] pixel input registers tapped after [$leaf getName], on $tap_index taps"

estimate_parasitics -placement

report_stage $backend_dir/4_cts.before_repair.rpt

# repair in every scene
# hold is padded to 0.15 ns, because the input ports' hold slack fell by
# 0.06 ns from these estimates to extraction with minimum RC
set hold_margin 0.15
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_sram_clocks $backend_dir/4_cts.sram_clocks.rpt
report_stage $backend_dir/4_cts.timing.rpt
report_scan_enable_tree $backend_dir/4_cts.scan_enable.rpt slow_shift fast_shift
puts [exec cat $backend_dir/4_cts.sram_clocks.rpt]
puts [exec head -n 60 $backend_dir/4_cts.timing.rpt]

write_db $backend_dir/4_cts.odb
write_def $backend_dir/4_cts.def
