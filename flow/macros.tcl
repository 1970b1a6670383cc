proc snap_up {value pitch offset} {
  return [expr {$offset + ceil(($value - $offset) / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value pitch offset} {
  return [expr {$offset + floor(($value - $offset) / $pitch + 1e-9) * $pitch}]
}

# places one row west to east, with upper edges on the SRAM routing grid
proc place_macro_row {wrappers orient side} {
  set x [expr {$::core_lx + $::west_strip}]
  set boxes {}
  foreach wrapper $wrappers {
    set inst [wrapper_macro $wrapper]
    set master [$inst getMaster]
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    set x [snap_up $x $::site_width $::core_lx]
    if {$side eq "north"} {
      set top [snap_down [expr {$::core_uy - $::macro_edge_channel}] $::macro_grid_pitch $::macro_grid_offset]
    } else {
      set top [snap_up [expr {$::core_ly + $::macro_edge_channel + $height}] $::macro_grid_pitch $::macro_grid_offset]
    }
    set y [expr {$top - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend boxes [list $x $y [expr {$x + $width}] $top]

    set x [expr {$x + $width + $::macro_spacing}]
    if {$wrapper eq $::macro_pin_gap_after} {
      set x [expr {$x - $::macro_spacing + $::macro_pin_gap}]
    }
  }
  return $boxes
}

set north_boxes [place_macro_row $macro_north $macro_north_orient north]
set south_boxes [place_macro_row $macro_south $macro_south_orient south]

proc row_extent {boxes} {
  set lx [lindex $boxes 0 0]
  set ux [lindex $boxes end 2]
  set ly [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set uy [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  return [list $lx $ly $ux $uy]
}
set north_extent [row_extent $north_boxes]
set south_extent [row_extent $south_boxes]

set east_strip [expr {$core_ux - max([lindex $north_extent 2], [lindex $south_extent 2])}]
if {$east_strip < $east_strip_min} {
  error [format "macro rows leave an east strip of %.1f um, under %.1f um" $east_strip $east_strip_min]
}
puts [format "macros: east strip %.1f um" $east_strip]

# keep-out around each macro, which tapcell also leaves without rows
set block [ord::get_db_block]
foreach box [concat $north_boxes $south_boxes] {
  lassign $box lx ly ux uy
  odb::dbBlockage_create $block [dbu [expr {$lx - $macro_halo}]] [dbu [expr {$ly - $macro_halo}]] \
    [dbu [expr {$ux + $macro_halo}]] [dbu [expr {$uy + $macro_halo}]]
}

# Soft blockages keep the placer's logic out of the edge channels, which
# carry the port 1 wiring, but let buffers and the legalizer use their rows.
# The south channel is split at the pin gap, where the register file sits.
proc channel_spans {boxes} {
  set spans {}
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {[llength $spans] > 0 && $lx - [lindex $spans end 1] <= $::macro_spacing + 1.0} {
      lset spans end 1 $ux
    } else {
      lappend spans [list $lx $ux]
    }
  }
  return $spans
}

foreach {boxes from_edge} [list $north_boxes top $south_boxes bottom] {
  if {$from_edge eq "top"} {
    set ly [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set uy $core_uy
  } else {
    set ly $core_ly
    set uy [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  }
  foreach span [channel_spans $boxes] {
    lassign $span lx ux
    set blockage [odb::dbBlockage_create $block [dbu [expr {$lx - $macro_halo}]] [dbu $ly] \
      [dbu [expr {$ux + $macro_halo}]] [dbu $uy]]
    $blockage setSoft
  }
}
