source [file join [file dirname [info script]] settings.tcl]

set backend_dir [file normalize $::env(BACKEND_DIR)]
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $backend_dir/6_final.def

# about 1,200 pixels across, without fill, tracks and the supply straps
set block [ord::get_db_block]
set width_um [expr {double([[$block getDieArea] dx]) / [$block getDefUnits]}]
save_image -resolution [expr {$width_um / 1200.0}] \
  -display_option {Instances/Physical/* false} \
  -display_option {Tracks/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $backend_dir/6_final.png
