source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

read_stage 1_floorplan

swap_scan_flops

tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join [file dirname [info script]] pdn.tcl]

write_stage 2_grid
