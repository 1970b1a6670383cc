# A guide keeps the instances that match its patterns inside its box. It is an
# inclusive region, so the buffers that the repairs add there may stay.
proc place_guide {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box lx ly ux uy
  odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "guide $name: no instance matches $patterns"
  }
  puts [format "guide: %s holds %d instances in %.1f %.1f %.1f %.1f um" $name $count $lx $ly $ux $uy]
}

# The pixel port's registers stand in the west strip, across the central band.
# The rest of the receiver stays with the logic that it feeds, since in the
# strip it lengthened the wiring by 6% and drew the register file off its pins.
place_guide pixel_input \
  [list $core_lx [lindex $south_extent 3] [expr {$core_lx + $west_strip - $macro_halo}] [lindex $north_extent 1]] \
  $guide_pixel_input
