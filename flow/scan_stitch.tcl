proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {__(clkbuf|clkinv|buf|inv|dlclkp|sdlclkp|clkdlybuf)} [[$inst getMaster] getName]]} {
      return ""
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine over bands, south to north, as tall as the mean spacing of the units
proc serpentine {units} {
  set xs [lmap unit $units {lindex $unit 1}]
  set ys [lmap unit $units {lindex $unit 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {max(1, int(sqrt(double($width) * $height / [llength $units])))}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach unit $units {
    lassign $unit inst x y
    set row [expr {($y - $y0) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $item 2}]
}

# splits units into count groups of equal weight, halving along the longer side
proc bisect {units count} {
  if {$count == 1} {
    return [list $units]
  }
  set xs [lmap unit $units {lindex $unit 1}]
  set ys [lmap unit $units {lindex $unit 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $units]
  set left [expr {$count / 2}]
  set total [tcl::mathop::+ {*}[lmap unit $units {lindex $unit 3}]]
  set target [expr {double($total) * $left / $count}]
  set weight 0
  set cut 0
  foreach unit $sorted {
    if {$weight + [lindex $unit 3] / 2.0 > $target} {
      break
    }
    incr weight [lindex $unit 3]
    incr cut
  }
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $left] \
    [bisect [lrange $sorted $cut end] [expr {$count - $left}]]]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# first stage of each synchronizer mapped to the second, which it drives alone
proc synchronizer_pairs {flops} {
  set pairs [dict create]
  foreach inst $flops {
    if {![string match $::sync_first_stage [plain_name $inst]]} {
      continue
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set next [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [string match $::sync_second_stage [plain_name $next]]} {
        dict set pairs $inst $next
      }
    }
  }
  return $pairs
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# a chain may end on a flop whose output reaches no port and is no first stage
proc can_end_chain {inst pairs} {
  if {[dict exists $pairs $inst]} {
    return 0
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

# moves the last flop that may end a chain to its end
proc end_chain {chain pairs second_stages} {
  set pos [llength $chain]
  while {[incr pos -1] >= 0} {
    set inst [lindex $chain $pos]
    if {[can_end_chain $inst $pairs] && [lsearch -exact $second_stages $inst] < 0} {
      return [concat [lreplace $chain $pos $pos] [list $inst]]
    }
  }
  error "scan: no flop can end the chain"
}

proc connect_chain {index chain} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  set net $in_net
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [q_net $inst]
  }

  # the port was tied low in the netlist
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
}

proc stitch_scan_chains {} {
  set flops [scan_flops]
  set pairs [synchronizer_pairs $flops]
  set second_stages [dict values $pairs]

  set domains [dict create]
  foreach inst $flops {
    set root [clock_root [$inst findITerm CLK]]
    if {[lsearch -exact $::scan_clocks $root] < 0} {
      error "scan: [$inst getName] is clocked from '$root', not from a scan clock"
    }
    dict lappend domains $root $inst
  }

  # a synchronizer travels as one unit, its second stage right behind the first
  set index 0
  foreach clock $::scan_clocks {
    set units {}
    foreach inst [dict get $domains $clock] {
      if {[lsearch -exact $second_stages $inst] >= 0} {
        continue
      }
      lassign [centre $inst] x y
      lappend units [list $inst $x $y [expr {[dict exists $pairs $inst] ? 2 : 1}]]
    }
    foreach group [bisect $units [set ::scan_chains_$clock]] {
      set chain {}
      foreach unit [serpentine $group] {
        set inst [lindex $unit 0]
        lappend chain $inst
        if {[dict exists $pairs $inst]} {
          lappend chain [dict get $pairs $inst]
        }
      }
      connect_chain $index [end_chain $chain $pairs $second_stages]
      puts "scan: chain $index in $clock, [llength $chain] flops"
      incr index
    }
  }
  puts "scan: [dict size $pairs] synchronizers kept whole"
}

# groups of at most size sinks, split at the median of the longer side
proc cluster {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $size] [cluster [lrange $sorted $half end] $size]]
}

# scan_en reaches its loads through a tree of buffers placed at the centres of their groups
proc buffer_scan_enable {} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $::scan_enable_buffer]
  set root [[$block findBTerm scan_en] getNet]
  $root setDoNotTouch 0

  set items {}
  foreach iterm [$root getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend items [list $iterm $x $y]
    $iterm disconnect
  }
  # Above the leaves each buffer drives a few others, so that no net of the
  # tree spans much of the die, and one root buffer takes the port.
  set level 0
  set fanout $::scan_enable_fanout
  while {[llength $items] > 1} {
    set next {}
    set group_index 0
    foreach group [cluster $items $fanout] {
      set name "scan_en_l${level}_$group_index"
      set inst [odb::dbInst_create $block $buffer "${name}_buf"]
      set net [odb::dbNet_create $block $name]
      [$inst findITerm X] connect $net
      foreach item $group {
        [lindex $item 0] connect $net
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend next [list [$inst findITerm A] $x $y]
      incr group_index
    }
    puts "scan: scan_en tree level $level, $group_index buffers"
    set items $next
    # the few buffers at the top lie far apart, so each drives two
    set fanout [expr {[llength $items] <= $::scan_enable_top_items ? $::scan_enable_top_fanout : $::scan_enable_branch_fanout}]
    incr level
  }

  # The root lies mid-die, so the port drives one buffer beside its pin.
  set pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  set inst [odb::dbInst_create $block $buffer scan_en_port_buf]
  set net [odb::dbNet_create $block scan_en_port]
  [$inst findITerm X] connect $net
  foreach item $items {
    [lindex $item 0] connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $root
}

# The scan_en tree, from the port through its buffers, is kept out of every
# later repair. The clock tree stage's timing repair once turned its buffers
# into inverter pairs that drove up to 25 loads.
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set tree {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend tree $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {__(buf|inv|clkbuf)_} [[$inst getMaster] getName]]} {
        set output [$inst findITerm [expr {[string match *__inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $tree
}

proc hold_scan_enable_tree {} {
  set buffers 0
  set widest 0
  set nets [scan_enable_tree]
  foreach net $nets {
    $net setDoNotTouch 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        [$iterm getInst] setDoNotTouch 1
        incr buffers
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts "scan: scan_en tree of [llength $nets] nets and $buffers buffers held, at most $widest loads a net"
}

# slew on the tree, at the slow corner, and the test enable of every clock gate in shift
proc report_scan_enable_tree {file slow_scene fast_scene} {
  set out [open $file w]
  set worst 0.0
  set worst_pin ""
  foreach net [scan_enable_tree] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max_rise]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts $out [format "scan_en tree: slowest slew %.3f ns at %s" $worst $worst_pin]
  close $out
  set enables {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
      lappend enables [get_pins [$inst getName]/SCE]
    }
  }
  foreach {path_delay scene} [list max $slow_scene min $fast_scene] {
    report_checks -path_delay $path_delay -scenes $scene -to $enables -group_path_count [llength $enables] \
      -endpoint_path_count 1 -format end >> $file
  }

  # worst path from scan_en to any load, scan flops included
  foreach {path_delay scene} [list max $slow_scene min $fast_scene] {
    report_checks -path_delay $path_delay -scenes $scene -from [get_ports scan_en] -fields {slew cap fanout} -digits 3 >> $file
  }
}
