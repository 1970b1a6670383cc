source [file join [file dirname [info script]] .. flow common.tcl]

# a finished block at one corner, extracted behind its trees
read_libraries
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set block [ord::get_db_block]

# driver of a net, or NULL at a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# cells between the clock port and a sink, and the clock gates among them
proc clock_depth {iterm} {
  set levels 0
  set gates 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    incr levels
    set master [[$driver getMaster] getName]
    if {[string match *dlclkp* $master]} {
      incr gates
      set input [$driver findITerm CLK]
    } else {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list $levels $gates]
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set master [[$driver getMaster] getName]
    set input [$driver findITerm [expr {[string match *dlclkp* $master] ? "CLK" : "A"}]]
    set net [$input getNet]
  }
  return ""
}

proc stats {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  return [list $count [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / $count}] [lindex $sorted end]]
}

# every clock sink: flops, clock gates and SRAM clock pins
set rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] ne "" && [[$inst getMaster] isBlock]} {
    set pins {clk0 clk1}
    set kind sram
  } elseif {[string match *dlclkp* $master]} {
    set pins {CLK}
    set kind gate
  } elseif {[regexp {__s?e?df|__dl} $master] && ![string match spare_* [$inst getName]]} {
    set pins {CLK}
    set kind flop
  } else {
    continue
  }
  foreach pin_name $pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set root [clock_root $iterm]
    if {$root eq ""} {
      continue
    }
    # the port registers' own taps stand apart from the tree's skew
    set row_kind $kind
    if {$kind eq "flop" && [string match pixel_input_tap_clk_* [[$iterm getNet] getName]]} {
      set row_kind tap
    }
    set pin [get_pins [$inst getName]/$pin_name]
    lassign [clock_depth $iterm] levels gates
    lappend rows [list $root $row_kind [$inst getName] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $levels $gates]
  }
}

set out [open $::env(REPORT) w]
puts $out "corner $::env(CORNER), arrivals in ns from the clock port"
puts $out ""
puts $out [format "%-7s %-5s %6s %8s %8s %8s %8s %8s %7s %7s" clock sinks count "late min" "mean" "max" "skew" "early min" levels gates]
foreach clock {clk hk_clk} {
  foreach kind {flop tap gate sram all} {
    set late {}
    set early {}
    set levels {}
    set gates {}
    foreach row $rows {
      lassign $row root row_kind name arrival_late arrival_early depth gate_count
      if {$root ne $clock || ($kind ne "all" && $row_kind ne $kind)} {
        continue
      }
      lappend late $arrival_late
      lappend early $arrival_early
      lappend levels $depth
      lappend gates $gate_count
    }
    if {[llength $late] == 0} {
      continue
    }
    lassign [stats $late] count late_min late_mean late_max
    lassign [stats $early] - early_min - -
    lassign [stats $levels] - levels_min - levels_max
    lassign [stats $gates] - - - gates_max
    puts $out [format "%-7s %-5s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %3d-%-3d %7d" $clock $kind $count \
      $late_min $late_mean $late_max [expr {$late_max - $late_min}] $early_min $levels_min $levels_max $gates_max]
  }
}

# port registers against the mean arrival at the registers of their clock
puts $out ""
puts $out "port registers, late arrival against the mean of all flops of the clock (ns)"
set flop_late {}
foreach row $rows {
  lassign $row root kind name arrival_late
  if {$root eq "clk" && $kind in {flop tap}} {
    lappend flop_late $arrival_late
  }
}
lassign [stats $flop_late] - - clk_mean -
puts $out [format "mean %.3f" $clk_mean]
foreach port [get_ports {pix_* code_*}] {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max]
  } else {
    set ends [find_timing_paths -to $port -path_delay max]
  }
  if {[llength $ends] == 0} {
    continue
  }
  set flop [get_property $ends [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
  set clock_pin [get_pins [file dirname [get_full_name $flop]]/CLK]
  set arrival [get_property $clock_pin arrival_max_rise]
  puts $out [format "%-16s %-6s %-44s %8.3f %+8.3f" [get_full_name $port] $direction [file dirname [get_full_name $flop]] $arrival [expr {$arrival - $clk_mean}]]
}

# where each level of a flop's clock path comes from: the root buffer, trunk
# and branch buffers above its gate, buffers that drive one load (delay for
# balance, or repeaters), the gate itself and the buffers below it
proc level_kinds {iterm} {
  set kinds [dict create root 0 trunk 0 single 0 gate 0 below 0]
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    lappend path [list $driver $loads]
    set master [[$driver getMaster] getName]
    set input [$driver findITerm [expr {[string match *dlclkp* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  set gated 0
  set last [expr {[llength $path] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    lassign [lindex $path $index] driver loads
    if {[string match *dlclkp* [[$driver getMaster] getName]]} {
      dict incr kinds gate
      set gated 1
    } elseif {$index == $last} {
      dict incr kinds root
    } elseif {$loads == 1} {
      dict incr kinds single
    } elseif {$gated} {
      dict incr kinds below
    } else {
      dict incr kinds trunk
    }
  }
  return $kinds
}

puts $out ""
puts $out "levels to a flop by kind: mean and range over the flops of each clock"
puts $out [format "%-7s %6s %12s %12s %12s %12s %12s" clock flops root trunk single gate below]
foreach clock {clk hk_clk} {
  set counts [dict create root {} trunk {} single {} gate {} below {}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {__s?e?df|__dl} $master] || [string match *dlclkp* $master] || [string match spare_* [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [clock_root $iterm] ne $clock} {
      continue
    }
    dict for {kind count} [level_kinds $iterm] {
      dict lappend counts $kind [expr {double($count)}]
    }
  }
  set line [format "%-7s %6d" $clock [llength [dict get $counts root]]]
  foreach kind {root trunk single gate below} {
    lassign [stats [dict get $counts $kind]] - low mean high
    append line [format " %5.2f (%.0f-%.0f)" $mean $low $high]
  }
  puts $out $line
}

# the tree's cells, wire and rules
set buffers 0
set buffer_area 0
set wire 0
set ruled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match *clkbuf* [[$driver getMaster] getName]]} {
    incr buffers
    set master [$driver getMaster]
    set buffer_area [expr {$buffer_area + [$master getWidth] * [$master getHeight]}]
  }
  set route [$net getWire]
  if {$route ne "NULL"} {
    set wire [expr {$wire + [$route getLength]}]
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ruled
  }
}
set units [$block getDefUnits]
puts $out ""
puts $out [format "clock buffers %d, %.0f um2; clock nets' routed wire %.0f um; nets with a non-default rule %d" \
  $buffers [expr {$buffer_area / double($units * $units)}] [expr {$wire / double($units)}] $ruled]
close $out
