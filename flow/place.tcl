source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_stage 2_grid
set_routing_layers -signal $signal_layer_min-$signal_layer_max

global_placement -timing_driven -density $place_density

# the chains and the enable tree follow the placed flops, and the next
# stage legalizes their buffers with the rest
stitch_scan_chains
buffer_scan_enable

# every switching port gets a buffer of its own; test_mode is constant under
# case analysis, so buffer_ports leaves it out and it is buffered by name
buffer_ports -inputs -outputs
insert_buffer -net test_mode -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name test_mode_buffer -net_name test_mode_buffered

# code_tready fans out to the output stage behind its buffer. Hold repair put
# a 1.16 ns delay cell on the port's own net, ahead of every path, and left
# its setup at ss at +0.03 ns (run 89), so repair works behind the buffer.
[[[ord::get_db_block] findBTerm code_tready] getNet] setDoNotTouch 1

# The pixel inputs keep 1.9 ns of a 10 ns period inside the block, too little
# for a hold delay cell, so the nets from each port to its buffer and on to
# its register take no repair cell. Hold there is met by the register's
# clock, at or just before the mean arrival, and by the port buffer, which
# stays the smallest: with the eight-fold buffers that setup repair chose,
# hold at ff had no margin left (run 52).
set held_nets 0
foreach port_name $pixel_input_ports {
  set port [[ord::get_db_block] findBTerm $port_name]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
    if {![string match *buf* [[$buffer getMaster] getName]]} {
      error "place: $port_name reaches [$buffer getName] without a port buffer"
    }
    replace_cell [$buffer getName] $pixel_port_buffer
    set_dont_touch [$buffer getName]
    set buffer_net [[$buffer findITerm X] getNet]
    $port_net setDoNotTouch 1
    $buffer_net setDoNotTouch 1
    incr held_nets 2
  }
}
puts "place: $held_nets pixel input nets kept free of repair cells"

# Each pixel input's buffer goes beside its pin and its register beside the
# buffer. Left to the placer, the buffers gathered 110 um below the pins, and
# the loops of 200 to 290 um spread the inputs' setup at ss from 0.09 to
# 0.24 ns, and their hold at ff from -0.004 to +0.038 ns (run 53). The
# buffers join the registers' placement region, since the legalizer keeps
# every other cell out of it and in releases 1.2 to 2.1 moved them back down
# to the region's lower edge.
set pixel_region [[ord::get_db_block] findRegion pixel_input]
set pixel_gap [dbu 1.0]

# Each pair takes the free row nearest its pin, and a second column where
# the rows near by are taken. Pins of the port lie closer than a row in
# places, and the legalizer then moved a register 8.6 um from its buffer,
# which cost that input 45 ps of setup at ss (run 92).
set used_slots {}
proc pixel_slot {pin_y} {
  set pitch [dbu $::row_height]
  set origin [dbu $::core_margin_y]
  set row [expr {round(double($pin_y - $origin) / $pitch - 0.5)}]
  foreach column {0 1 2} {
    foreach step {0 1 -1 2 -2} {
      set slot [list [expr {$row + $step}] $column]
      if {[lsearch -exact $::used_slots $slot] < 0} {
        lappend ::used_slots $slot
        return [list [expr {$column * [dbu 18.0]}] [expr {$origin + ($row + $step) * $pitch}]]
      }
    }
  }
  error "place: no free slot near [expr {$pin_y / double($pitch)}]"
}
foreach port_name $pixel_input_ports {
  set port [[ord::get_db_block] findBTerm $port_name]
  set pin_box [$port getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
  set register ""
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set register [$iterm getInst]
    }
  }
  set buffer_width [[$buffer getMaster] getWidth]
  $pixel_region addInst $buffer
  lassign [pixel_slot $pin_y] slot_x slot_y
  $buffer setLocation [expr {[dbu $core_margin_x] + $slot_x + $pixel_gap}] $slot_y
  $register setLocation [expr {[dbu $core_margin_x] + $slot_x + $buffer_width + 2 * $pixel_gap}] $slot_y
}

# the ready output's buffer beside its pin, and its register beside it
set port [[ord::get_db_block] findBTerm pix_tready]
set pin_box [$port getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set buffer [[lindex [[$port getNet] getITerms] 0] getInst]

# Timing-driven placement had put a buffer between the ready register and
# its port buffer, 0.21 ns of the path at ss, and the port read -0.015 ns at
# 100 MHz and ss through the views (run 92). It is taken out, and the net
# from the register to the port buffer takes no repair cell.
set between {}
set register $buffer
while {$register eq $buffer || [string match *__buf_* [[$register getMaster] getName]] \
  || [string match *__clkbuf_* [[$register getMaster] getName]]} {
  if {$register ne $buffer} {
    lappend between [$register getName]
  }
  foreach iterm [[[$register findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set register $driver
}
if {[llength $between] > 0} {
  remove_buffers {*}$between
}
puts "place: [llength $between] buffers taken out between [$register getName] and [$buffer getName]"
[[$buffer findITerm A] getNet] setDoNotTouch 1

# the port buffer keeps the six-fold size, since repair left a buf_2 of
# 0.34 ns against 0.23 ns at ss (run 92)
replace_cell [$buffer getName] $ready_port_buffer
set_dont_touch [$buffer getName]
$pixel_region addInst $buffer
lassign [pixel_slot $pin_y] slot_x slot_y
$buffer setLocation [expr {[dbu $core_margin_x] + $slot_x + $pixel_gap}] $slot_y
$register setLocation [expr {[dbu $core_margin_x] + $slot_x + [[$buffer getMaster] getWidth] + 2 * $pixel_gap}] $slot_y
puts "place: pixel input buffers and registers set beside their pins"

# The scan outputs switch only in shift, where repair sees tens of ns of
# slack and left each on a buf_1. Its 0.42 ns edge at the top's load read
# 4 ps apart between the shift view and the flat timing (run 92), so they
# keep a stronger buffer.
foreach port [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
    replace_cell [$buffer getName] $scan_output_buffer
    set_dont_touch [$buffer getName]
  }
}

estimate_parasitics -placement
repair_design

# buffers that the repairs drop onto a macro stay stuck there in global
# placement, so each is moved just past the nearest side of the keep-out
set keepouts {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach keepout $keepouts {
    lassign $keepout lx ly ux uy
    if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} {
      continue
    }
    set sides [lsort -integer -index 0 [list \
      [list [expr {$x - $lx}] [expr {$lx - $width}] [$box yMin]] \
      [list [expr {$ux - $x}] $ux [$box yMin]] \
      [list [expr {$y - $ly}] [$box xMin] [expr {$ly - $height}]] \
      [list [expr {$uy - $y}] [$box xMin] $uy]]]
    lassign [lindex $sides 0] distance new_x new_y
    $inst setLocation $new_x $new_y
    incr moved
    break
  }
}
puts "place: $moved cells moved out of macro keep-outs"

# spares join after the chains are stitched, so they stay out of them, and
# are legalized with the rest in the next stage
set spare_centres [insert_spares]
report_spare_reach $spare_centres $layout_dir/3_place.spares.rpt

estimate_parasitics -placement
set report $layout_dir/3_place.timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
puts [exec cat $report]

write_stage 3_place
