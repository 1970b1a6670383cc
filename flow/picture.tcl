source [file join [file dirname [info script]] settings.tcl]

set layout_dir [file normalize $::env(LAYOUT_DIR)]
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $layout_dir/3_place.def

# cells drawn under a pixel are left out, so a pixel stays under the row height
save_image -resolution 2.2 \
  -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Tracks/* false} \
  $layout_dir/3_place.png
