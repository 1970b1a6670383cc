proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# central band between the rows, less an inset at each end
set band_ly [expr {[lindex $south_extent 3] + $pin_band_inset}]
set band_uy [expr {[lindex $north_extent 1] - $pin_band_inset}]

# south gap between the macro that precedes it and the next one
set gap_index [lsearch $macro_south $macro_pin_gap_after]
set gap_lx [expr {[lindex $south_boxes $gap_index 2] + $macro_halo}]
set gap_ux [expr {[lindex $south_boxes [expr {$gap_index + 1}] 0] - $macro_halo}]

set_io_pin_constraint -pin_names [port_names $pins_west] -region left:$band_ly-$band_uy
set_io_pin_constraint -pin_names [port_names $pins_east] -region right:$band_ly-$band_uy
set_io_pin_constraint -pin_names [port_names $pins_south] -region bottom:$gap_lx-$gap_ux
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
