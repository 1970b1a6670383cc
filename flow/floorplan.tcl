source [file join [file dirname [info script]] common.tcl]

read_physical
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design sepiolite_enc
read_timing

# the revision's tie cells and their nets are never resized, merged or buffered
set ties 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach pattern $revision_ties {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
      incr ties
    }
  }
}
if {$ties != 8} {
  error "floorplan: $ties revision tie cells found, 8 expected"
}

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

# frozen outline, in whole rows and sites
set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$die_width - $core_margin_x}]
set core_uy [expr {$die_height - $core_margin_y}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set row_count [expr {round($core_height / $row_height)}]
set site_count [expr {round($core_width / $site_width)}]
if {abs($row_count * $row_height - $core_height) > 1e-6 || abs($site_count * $site_width - $core_width) > 1e-6} {
  error [format "floorplan: core %.2f x %.2f um is not whole rows and sites" $core_width $core_height]
}

# the netlist's utilization by the formula, reported against the frozen core
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2 (%d flops at scan area), macros %.0f um2" $cell_area $flop_count $macro_area]
puts [format "floorplan: die %.2f x %.2f um (frozen), core %.2f x %.2f um, %d rows of %d sites" \
  $die_width $die_height $core_width $core_height $row_count $site_count]
puts [format "floorplan: utilization %.2f%% by the formula, against %.0f%% in the specification" \
  [expr {100.0 * $utilization}] [expr {100.0 * $core_utilization}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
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
source [file join [file dirname [info script]] guides.tcl]

write_stage 1_floorplan
