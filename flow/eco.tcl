source [file join [file dirname [info script]] common.tcl]

set base_dir $::env(ECO_BASE_DIR)
set backend_dir $::env(BACKEND_DIR)
set edits_file $::env(ECO_EDITS)
set started [clock milliseconds]

read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $base_dir/6_final.odb
set block [ord::get_db_block]

# the database escapes the brackets of netlist names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set text ""
  for {set i 0} {$i < [$wire count]} {incr i} {
    append text [$wire getOpcode $i] , [$wire getData $i] " "
  }
  return $text
}

proc wire_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    dict set signatures [$net getName] [wire_signature $net]
  }
  return $signatures
}

proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
  }
  return $places
}

set wires_before [wire_signatures]
set places_before [cell_places]

# edit list
set statements {}
set in [open $edits_file]
set line_number 0
foreach line [split [read $in] \n] {
  incr line_number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    spare {
      if {[llength $words] != 5 || [lindex $words 3] ne "near"} {
        error "eco: $edits_file:$line_number: expected 'spare LABEL KIND near INSTANCE'"
      }
    }
    connect {
      if {[llength $words] != 4 || [lindex $words 2] ni {pin net}} {
        error "eco: $edits_file:$line_number: expected 'connect PIN pin INSTANCE/PIN' or 'connect PIN net NAME'"
      }
    }
    default {
      error "eco: $edits_file:$line_number: unknown statement [lindex $words 0]"
    }
  }
  lappend statements $words
}
close $in

# spares by kind, as the spare step names them
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free_spares $kind $inst
  }
}

# global routes follow the edits from here on
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental

# Spares, each the nearest free one of its kind. A spare flop keeps SCE and
# SCD on its group's tie net, so it stays out of the scan chains and the
# chains that the placement stage stitched are unchanged.
set labels [dict create]
set report {}
foreach words $statements {
  lassign $words verb label kind - anchor_name
  if {$verb ne "spare"} {
    continue
  }
  if {[dict exists $labels $label] || [$block findInst [db_name $label]] ne "NULL"} {
    error "eco: spare label $label is taken"
  }
  if {[dict exists $labels $anchor_name]} {
    set anchor [dict get $labels $anchor_name]
  } else {
    set anchor [find_instance $anchor_name]
  }
  if {![dict exists $free_spares $kind] || [llength [dict get $free_spares $kind]] == 0} {
    error "eco: no free spare of kind $kind"
  }
  lassign [centre $anchor] anchor_x anchor_y
  set best ""
  set best_distance 0
  foreach inst [dict get $free_spares $kind] {
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $anchor_x, $y - $anchor_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
  dict set labels $label $best
  lassign [centre $best] x y
  set text [format "eco: spare %s (%s) is %s at %.2f %.2f um, %.1f um from %s" $label $kind [$best getName] \
    [um $x] [um $y] [um $best_distance] $anchor_name]
  puts $text
  lappend report $text
}

proc find_iterm {reference} {
  set slash [string last / $reference]
  if {$slash < 1} {
    error "eco: $reference is not INSTANCE/PIN"
  }
  set owner [string range $reference 0 [expr {$slash - 1}]]
  set pin [string range $reference [expr {$slash + 1}] end]
  if {[dict exists $::labels $owner]} {
    set inst [dict get $::labels $owner]
  } else {
    set inst [find_instance $owner]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Every net named through a pin is read before any edit, so that the list
# means the base's nets whatever its order.
set connections {}
set new_nets [dict create]
foreach words $statements {
  lassign $words verb target kind source
  if {$verb ne "connect"} {
    continue
  }
  set iterm [find_iterm $target]
  if {$kind eq "pin"} {
    set net [[find_iterm $source] getNet]
    if {$net eq "NULL"} {
      error "eco: $source has no net in the base"
    }
  } elseif {[dict exists $new_nets $source]} {
    set net [dict get $new_nets $source]
  } elseif {[$block findNet [db_name $source]] ne "NULL"} {
    error "eco: net $source already exists in the base"
  } else {
    set net [odb::dbNet_create $block [db_name $source]]
    dict set new_nets $source $net
  }
  lappend connections [list $iterm $net]
}

# dont_touch guards the spares and their tie nets, so it is lifted for the
# edits alone and put back after them
set touched [dict create]
set guarded {}
foreach connection $connections {
  lassign $connection iterm net
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend guarded $object
    }
  }
}
foreach connection $connections {
  lassign $connection iterm net
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}
foreach object $guarded {
  $object setDoNotTouch 1
}

# each touched net keeps exactly one driver, or no pin at all
foreach net [dict values $touched] {
  set drivers 0
  set pins 0
  foreach iterm [$net getITerms] {
    incr pins
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    incr pins
    if {[$bterm getIoType] in {INPUT INOUT}} {
      incr drivers
    }
  }
  if {$pins > 0 && $drivers != 1} {
    error "eco: net [$net getName] has $drivers drivers after the edits"
  }
}

# wires of the touched nets, routed again
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The router's result depends on its thread count, which is pinned here. The
# antenna cure uses metal bridges alone, since no cell may be added.
set_thread_count 4
detailed_route \
  -output_drc $backend_dir/6_eco_drc.rpt \
  -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max \
  -bridge_antennas \
  -verbose 1
set antenna_violations [check_antennas -report_file $backend_dir/6_eco_antenna.rpt]

# no cell may differ from the base in master, orientation or place
set places_after [cell_places]
if {[dict size $places_after] != [dict size $places_before]} {
  error "eco: [dict size $places_before] cells in the base, [dict size $places_after] after the change"
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
    error "eco: cell $name differs from the base"
  }
}

# nets whose wires differ from the base
set touched_names [lsort [dict keys $touched]]
set rerouted {}
set wires_after [wire_signatures]
dict for {name signature} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
    lappend rerouted $name
  }
}
set neighbours {}
foreach name $rerouted {
  if {$name ni $touched_names} {
    lappend neighbours $name
  }
}

set drc_violations 0
if {[file exists $backend_dir/6_eco_drc.rpt]} {
  set in [open $backend_dir/6_eco_drc.rpt]
  foreach line [split [read $in] \n] {
    if {[string match "violation type*" $line]} {
      incr drc_violations
    }
  }
  close $in
}

lappend report "eco: [llength $touched_names] nets touched: [join $touched_names {, }]"
lappend report "eco: [llength $rerouted] nets rerouted, [llength $neighbours] of them untouched: [join $neighbours {, }]"
lappend report "eco: $drc_violations routing violations, $antenna_violations antenna violations"
set out [open $backend_dir/6_eco.rpt w]
puts $out [join $report \n]
close $out
puts [join [lrange $report end-2 end] \n]
if {$drc_violations > 0 || $antenna_violations > 0} {
  error "eco: the rerouted block is not clean"
}

write_db $backend_dir/6_final.odb
write_def $backend_dir/6_final.def

# netlist without the cells that have no logic, as the finishing stage writes it
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $backend_dir/6_final.v

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set out [open $backend_dir/6_eco.rpt a]
puts $out [format "eco: %.1f s" $seconds]
close $out
puts [format "eco: %.1f s" $seconds]
