source [file join [file dirname [info script]] .. flow common.tcl]

# placed design with estimated wires, or a finished one extracted behind its trees
read_libraries
read_db $::env(DB)
if {[info exists ::env(RCX_RULES)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  source $::env(RC_SETTINGS)
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  read_timing
  estimate_parasitics -placement
}

proc pin_location {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash >= 0} {
    set box [[[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]] getBBox]
  } else {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
  }
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Manhattan length from pin to pin along a path
proc path_length {path_end} {
  set length 0.0
  set previous {}
  foreach point [get_property $path_end points] {
    set here [pin_location [get_property $point pin]]
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) \
        + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  return $length
}

set out [open $::env(REPORT) w]
puts $out [format "%-10s %-4s %6s %12s %12s %12s" interface side ports "slack (ns)" "longest (um)" "mean (um)"]
foreach {interface side patterns} {
  pixel in {pix_tdata[*] pix_tvalid pix_tlast pix_tuser}
  pixel out {pix_tready}
  code in {code_tready}
  code out {code_tdata[*] code_tvalid code_tlast}
  register in {reg_req reg_we reg_addr[*] reg_wdata[*]}
  register out {reg_ack reg_rdata[*]}
} {
  set slacks {}
  set lengths {}
  foreach port [get_ports $patterns] {
    if {$side eq "in"} {
      set path_end [find_timing_paths -from $port -path_delay max]
    } else {
      set path_end [find_timing_paths -to $port -path_delay max]
    }
    if {[llength $path_end] == 0} {
      continue
    }
    lappend slacks [get_property $path_end slack]
    lappend lengths [path_length $path_end]
  }
  puts $out [format "%-10s %-4s %6d %12.3f %12.1f %12.1f" $interface $side [llength $slacks] \
    [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$lengths] \
    [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]]
}

# where the units at the ports stand
puts $out ""
puts $out [format "%-24s %6s %16s %20s" unit cells "mean x, y (um)" "x from, to (um)"]
foreach pattern {u_pix_rx.* u_xform_ctrl.u_row.* u_out_fifo.* u_code_pack.* u_reg_file.*} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [um [$box xMin]]
      lappend ys [um [$box yMin]]
    }
  }
  puts $out [format "%-24s %6d %7.1f, %7.1f %9.1f, %8.1f" $pattern [llength $xs] \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
close $out
