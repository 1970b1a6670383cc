source [file join [file dirname [info script]] common.tcl]

read_physical
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design sepiolite_enc
read_timing

# cell and macro area, every flop counted at its scan twin
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[is_filler $master]} {
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# core of the target utilization and aspect, rounded up to whole rows and sites
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set row_count [expr {int(ceil(sqrt($core_area / $core_aspect) / $row_height))}]
set core_height [expr {$row_count * $row_height}]
set site_count [expr {int(round($core_aspect * $core_height / $site_width))}]
set core_width [expr {$site_count * $site_width}]
set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin_x}]
set die_uy [expr {$core_uy + $core_margin_y}]

puts [format "floorplan: cells %.0f um2 (%d flops at scan area), macros %.0f um2" $cell_area $flop_count $macro_area]
puts [format "floorplan: core %.2f x %.2f um, %d rows, utilization %.2f%%" $core_width $core_height $row_count \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# routing tracks of the kit
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
set_routing_layers -signal $signal_layer_min-$signal_layer_max

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

write_stage 1_floorplan
