source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

read_stage 1_floorplan

swap_scan_flops

tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# utilization as sign-off counts it: cells, taps and macros over the core
set used 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {__(fill|decap)} [$master getName]]} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core [[ord::get_db_block] getCoreArea]
puts [format "grid: utilization %.2f%% with taps" [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]]

source [file join [file dirname [info script]] pdn.tcl]

write_stage 2_grid
