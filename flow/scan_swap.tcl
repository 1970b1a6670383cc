# swap every flop for its scan twin in place, keeping name, nets and place
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set latches {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq ""} {
      if {[regexp {__dl[xr]} [$master getName]]} {
        lappend latches [$inst getName]
      }
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    set region [$inst getRegion]
    lassign [$inst getLocation] x y

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    if {$region ne "NULL"} {
      $region addInst $inst
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
    }
    incr swapped
  }

  # the enable gets its buffer tree once the flops are placed
  $scan_enable setDoNotTouch 1
  puts "scan: $swapped flops swapped for scan flops"
  if {[llength $latches] > 0} {
    puts "scan: [llength $latches] latches stay out of the chains: [lrange $latches 0 9]"
  }
}
