# Spare cells for metal-only changes. The core is cut into squares of
# spare_pitch; each square that holds free rows outside the macros' keep-outs
# gets one group at the free point nearest its centre, so the west strip, the
# channels between macros and the edge channels get groups of their own. The
# edge channels need them for the buffers that serve the macros' far pins.

# macro keep-outs, widened by half a group's size so that no spare lands in one
proc spare_keepouts {} {
  set keepouts {}
  set margin_x [dbu [expr {$::macro_halo + $::spare_row_width / 2}]]
  set margin_y [dbu [expr {$::macro_halo + 2 * $::row_height}]]
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
      [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
  }
  return $keepouts
}

proc spare_is_free {x y keepouts} {
  foreach keepout $keepouts {
    lassign $keepout lx ly ux uy
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
      return 0
    }
  }
  return 1
}

# group centres, scanned on a grid of spare_step inside each square
proc spare_centres {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set keepouts [spare_keepouts]
  set pitch [dbu $::spare_pitch]
  set step [dbu $::spare_step]
  set centres {}
  for {set square_y [$core yMin]} {$square_y < [$core yMax]} {incr square_y $pitch} {
    for {set square_x [$core xMin]} {$square_x < [$core xMax]} {incr square_x $pitch} {
      set square_ux [expr {min($square_x + $pitch, [$core xMax])}]
      set square_uy [expr {min($square_y + $pitch, [$core yMax])}]
      set centre_x [expr {($square_x + $square_ux) / 2}]
      set centre_y [expr {($square_y + $square_uy) / 2}]
      set best {}
      set best_distance {}
      for {set y [expr {$square_y + $step / 2}]} {$y < $square_uy} {incr y $step} {
        for {set x [expr {$square_x + $step / 2}]} {$x < $square_ux} {incr x $step} {
          if {![spare_is_free $x $y $keepouts]} {
            continue
          }
          set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $x $y]
            set best_distance $distance
          }
        }
      }
      if {$best ne ""} {
        lappend centres $best
      }
    }
  }
  return $centres
}

# One group: cells side by side on one row from the centre, legalized with the
# rest later. Inputs go to the group's tie cell, outputs stay open.
proc spare_group {index centre} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name [format "spare_%03d" $index]
  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set cells [list $tie]
  foreach {kind master count} $::spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$copy]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        # resets held inactive, every other input low
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
      lappend cells $inst
    }
  }

  # rows of at most spare_row_width around the centre, kept inside the core
  set core [$block getCoreArea]
  set row_height [dbu $::row_height]
  set site [dbu $::site_width]
  set row_width [dbu $::spare_row_width]
  set rows {}
  set row {}
  set width 0
  foreach inst $cells {
    set cell_width [expr {[[$inst getMaster] getWidth] + $site}]
    if {$width > 0 && $width + $cell_width > $row_width} {
      lappend rows $row
      set row {}
      set width 0
    }
    lappend row $inst
    incr width $cell_width
  }
  lappend rows $row
  lassign $centre x y
  set left [expr {max([$core xMin], min($x - $row_width / 2, [$core xMax] - $row_width))}]
  set bottom [expr {$y - [llength $rows] * $row_height / 2}]
  set bottom [expr {max([$core yMin], min($bottom, [$core yMax] - [llength $rows] * $row_height))}]
  set left [expr {[$core xMin] + (($left - [$core xMin]) / $site) * $site}]
  set bottom [expr {[$core yMin] + (($bottom - [$core yMin]) / $row_height) * $row_height}]
  set row_y $bottom
  foreach row $rows {
    set cell_x $left
    foreach inst $row {
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr cell_x [expr {[[$inst getMaster] getWidth] + $site}]
    }
    incr row_y $row_height
  }
  foreach net [list $low $high] {
    $net setSigType SIGNAL
    $net setDoNotTouch 1
  }

  # A group whose point lies in a placement region joins it, since the
  # legalizer keeps other cells out of a region and once moved two groups of
  # the pixel receiver's region 190 um east, out of reach of its cells.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        foreach inst $cells {
          $region addInst $inst
        }
        puts "spares: $name joins region [$region getName]"
      }
    }
  }
  return [llength $cells]
}

# Once legalized, the groups are fixed, so that no later stage moves them.
proc fix_spares {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "spares: $count cells fixed"
}

proc insert_spares {} {
  set centres [spare_centres]
  set count 0
  set index 0
  foreach centre $centres {
    incr count [spare_group $index $centre]
    incr index
  }
  puts "spares: [llength $centres] groups, $count cells, one square of $::spare_pitch um each"
  return $centres
}

# distance from every logic cell to the nearest group centre
proc report_spare_reach {centres file} {
  set block [ord::get_db_block]
  set worst 0.0
  set worst_name ""
  set beyond 0
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set nearest [um $nearest]
    incr logic
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
    if {$nearest > $::spare_reach} {
      incr beyond
    }
  }
  set out [open $file w]
  puts $out [format "groups %d" [llength $centres]]
  puts $out [format "logic_cells %d" $logic]
  puts $out [format "farthest %.1f um %s" $worst $worst_name]
  puts $out [format "beyond_%.0f_um %d" $::spare_reach $beyond]
  foreach centre $centres {
    lassign $centre cx cy
    puts $out [format "centre %.2f %.2f" [um $cx] [um $cy]]
  }
  close $out
  puts [format "spares: farthest logic cell %.1f um from a group (%s), %d beyond %.0f um" \
    $worst $worst_name $beyond $::spare_reach]
  if {$beyond > 0} {
    error "spares: $beyond logic cells lie beyond $::spare_reach um of a group"
  }
}
