set backend_dir $::env(BACKEND_DIR)
set view_dir $backend_dir/views
set corner $::env(CORNER)
set mode $::env(MODE)
set source_sdc $::env(SOURCE_SDC)
set cell_lib $::env(LIB_[string toupper $corner])

read_liberty $cell_lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $backend_dir/6_final.odb
read_spef $view_dir/sepiolite_enc_$corner.spef

# recorded commands
# Every call of these, also from inside a loop or a condition of the source
# file, runs as usual and is kept with its objects, so that the view can
# write it out with names and numbers in place of variables and procedures.
set recorded {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
  set_clock_uncertainty set_propagated_clock set_case_analysis set_disable_timing
  set_driving_cell set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout
  set_timing_derate set_input_delay set_output_delay
  set_false_path set_max_delay set_min_delay set_multicycle_path
}
set calls {}
set pending_comment {}

# only calls from the file itself, not those that its procedures make
proc record_call {command arguments} {
  if {[info level] == 2} {
    lappend ::calls [list $::pending_comment $command $arguments]
    set ::pending_comment {}
  }
  uplevel 1 [list ::recorded_$command {*}$arguments]
}

set wrapped {}
foreach command $recorded {
  if {[llength [info commands ::$command]] == 0} {
    continue
  }
  rename ::$command ::recorded_$command
  proc ::$command {args} "record_call $command \$args"
  lappend wrapped $command
}

# The file runs command by command, and the comment lines above a command
# stay with the first recorded call that follows them. The comment lines
# before the first blank line are the file's title.
set title {}

proc run_constraints {path} {
  set in [open $path]
  set text [read $in]
  close $in
  set command ""
  set heading 1
  foreach line [split $text \n] {
    if {$command eq "" && [regexp {^\s*#(.*)$} $line -> comment]} {
      if {$heading} {
        lappend ::title [string trim $comment]
      } else {
        lappend ::pending_comment [string trim $comment]
      }
      continue
    }
    set heading 0
    if {$command eq "" && [string trim $line] eq ""} {
      continue
    }
    append command $line \n
    if {[info complete $command]} {
      uplevel #0 $command
      set command ""
    }
  }
}

set ::clock_tree_built 1
run_constraints $source_sdc
foreach command $wrapped {
  rename ::$command ""
  rename ::recorded_$command ::$command
}
set_propagated_clock [all_clocks]

# names in place of objects
proc is_object {word} {
  return [regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $word]
}

# whole buses as patterns, in the order of their first bit
proc bus_patterns {names} {
  set patterns {}
  foreach name $names {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> base]} {
      set bits [lsearch -all -inline -glob $names "$base\\\[*\\\]"]
      if {[llength [get_ports -quiet "$base\\\[*\\\]"]] == [llength $bits]} {
        set name "$base\[*\]"
      }
    }
    if {$name ni $patterns} {
      lappend patterns $name
    }
  }
  return $patterns
}

proc names_text {command names} {
  if {[llength $names] == 1 && [regexp {^[A-Za-z0-9_]+$} $names]} {
    return "\[$command $names\]"
  }
  return "\[$command {[join $names]}\]"
}

proc same_set {objects others} {
  return [expr {[lsort [lmap object $objects {get_full_name $object}]] eq [lsort [lmap object $others {get_full_name $object}]]}]
}

proc object_text {objects} {
  set type [sta::object_type [lindex $objects 0]]
  foreach object $objects {
    if {[sta::object_type $object] ne $type} {
      error "sdc view: a list of [lsort -unique [lmap object $objects {sta::object_type $object}]] can't be written"
    }
  }
  switch $type {
    Port {
      if {[same_set $objects [all_inputs]]} {
        return {[all_inputs]}
      }
      if {[same_set $objects [all_outputs]]} {
        return {[all_outputs]}
      }
      return [names_text get_ports [bus_patterns [lmap object $objects {get_full_name $object}]]]
    }
    Clock {
      if {[same_set $objects [all_clocks]]} {
        return {[all_clocks]}
      }
      return [names_text get_clocks [lmap object $objects {get_name $object}]]
    }
    Pin {
      return [names_text get_pins [lmap object $objects {get_full_name $object}]]
    }
    Instance {
      return [names_text get_cells [lmap object $objects {get_full_name $object}]]
    }
    Net {
      return [names_text get_nets [lmap object $objects {get_full_name $object}]]
    }
    LibertyCell {
      # any library of the cell, so that the line holds at every corner
      return [names_text get_lib_cells [lmap object $objects {string cat */ [get_name $object]}]]
    }
  }
  error "sdc view: objects of type $type can't be written"
}

proc word_text {word} {
  if {[llength $word] > 0 && [is_object [lindex $word 0]]} {
    return [object_text $word]
  }
  if {$word eq [current_design]} {
    return {[current_design]}
  }
  if {[string is double -strict $word] || [regexp {^[-A-Za-z0-9_.]+$} $word]} {
    return $word
  }
  return [list $word]
}

# clock arrival at a reference pin, late or early, from the clock's edge
proc reference_arrival {pin clock edge side} {
  set arrival [get_property $pin arrival_${side}_$edge]
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set edge_time [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]
  return [expr {$arrival - $edge_time}]
}

# A port delay with a reference pin counts from the clock's arrival at that
# pin. The view adds that arrival to the delay instead: late for input -max
# and output -min, early for input -min and output -max, as the timer takes it.
proc port_delay_lines {command arguments} {
  set flags {}
  set clock ""
  set reference ""
  set values {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock {
        set clock [lindex $arguments [incr index]]
      }
      -reference_pin {
        set reference [lindex $arguments [incr index]]
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend flags $word
        } else {
          lappend values $word
        }
      }
    }
  }
  lassign $values delay ports
  if {[llength $clock] && [is_object $clock]} {
    set clock [get_name $clock]
  }
  if {$reference eq ""} {
    return [list "$command [join [lmap word $arguments {word_text $word}]]"]
  }
  set edge [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
  set sides {}
  foreach side {-max -min} {
    if {$side in $flags} {
      lappend sides $side
    }
  }
  if {$sides eq ""} {
    set sides {-max -min}
  }
  set flags [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
  set pin_name [get_full_name $reference]
  set lines {}
  foreach side $sides {
    set late [expr {($command eq "set_input_delay") == ($side eq "-max")}]
    set arrival [reference_arrival $reference $clock $edge [expr {$late ? "max" : "min"}]]
    if {$command eq "set_input_delay"} {
      set resolved [expr {$delay + $arrival}]
    } else {
      set resolved [expr {$delay - $arrival}]
    }
    lappend lines [format "# %s ns from %s's %s arrival at %s (%.4f ns)" \
      $delay $clock [expr {$late ? "late" : "early"}] $pin_name $arrival]
    lappend lines [format "%s -clock %s %s %.4f %s" $command $clock [join [concat $flags $side]] $resolved [object_text $ports]]
  }
  return $lines
}

set out_path $::env(SDC_VIEW_DIR)/${mode}_$corner.sdc
set out [open $out_path.tmp w]
puts $out "# [join $title { }] at [regsub {^.*__} [file rootname [file tail $cell_lib]] {}], from the routed block"
foreach call $calls {
  lassign $call comment command arguments
  if {[llength $comment]} {
    puts $out ""
    foreach line $comment {
      puts $out [string trimright "# $line"]
    }
  }
  if {$command in {set_input_delay set_output_delay}} {
    puts $out [join [port_delay_lines $command $arguments] \n]
  } else {
    puts $out "$command [join [lmap word $arguments {word_text $word}]]"
  }
  if {$command eq "create_clock" && $call eq [lindex [lsearch -all -inline -index 1 $calls create_clock] end]} {
    puts $out ""
    puts $out "# The port delays below hold the tree's latency at this corner, so the clocks are propagated."
    puts $out "set_propagated_clock \[all_clocks\]"
  }
}
close $out
file rename -force $out_path.tmp $out_path
puts "sdc view: [llength $calls] constraints written to $out_path"
