add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, met4 straps north to south, met5 straps east to west as the block's pins
set core_ly_um [um [[[ord::get_db_block] getCoreArea] yMin]]
set met5_offset [expr {fmod($strap_met5_offset - $core_ly_um + $strap_met5_pitch, $strap_met5_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_met4_width -pitch $strap_met4_pitch \
  -offset [expr {$strap_met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_met5_width -pitch $strap_met5_pitch \
  -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# over each SRAM the met5 straps drop onto its met4 supply pins
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# the grid's supply pins must equal release 2.0's, compared as absolute boxes
# because the DEF gives each shape relative to a point of its own choosing
set pin_table [file join [file dirname [info script]] pins_2_0.csv]
set file [open $pin_table]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set columns [split [lindex $lines 1] ,]

set expected {}
foreach line [lrange $lines 2 end] {
  set fields [split $line ,]
  if {[llength $fields] != [llength $columns]} {
    error "pdn: unread line '$line' in $pin_table"
  }
  set row [dict create]
  foreach column $columns field $fields {
    dict set row $column $field
  }
  if {[dict get $row use] ni {POWER GROUND}} {
    continue
  }
  if {[dict get $row orientation] ne "N"} {
    error "pdn: supply pin [dict get $row name] is not in orientation N in $pin_table"
  }
  set x [dict get $row x]
  set y [dict get $row y]
  lappend expected [list [dict get $row name] [dict get $row net] [dict get $row direction] [dict get $row use] \
    [dict get $row status] [dict get $row layer] \
    [dbu [expr {$x + [dict get $row x_low]}]] [dbu [expr {$y + [dict get $row y_low]}]] \
    [dbu [expr {$x + [dict get $row x_high]}]] [dbu [expr {$y + [dict get $row y_high]}]]]
}

set built {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend built [list [$bterm getName] [[$bterm getNet] getName] [$bterm getIoType] [$bterm getSigType] \
        [dict get {PLACED PLACED FIRM FIXED LOCKED FIXED COVER COVER} [$bpin getPlacementStatus]] \
        [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set expected [lsort $expected]
set built [lsort $built]
if {[llength $expected] == 0} {
  error "pdn: $pin_table has no supply pins"
}
if {$built ne $expected} {
  set differ {}
  foreach shape $expected {
    if {$shape ni $built} {
      lappend differ "table $shape"
    }
  }
  foreach shape $built {
    if {$shape ni $expected} {
      lappend differ "grid $shape"
    }
  }
  error "pdn: the grid's supply pins differ from $pin_table in [llength $differ] shapes, such as '[lindex $differ 0]'"
}
puts "pdn: [llength $built] supply pin shapes equal $pin_table"
