# every signal pin is placed as in release 2.0, from the table of its routed
# DEF, since the pin placer reordered the pins between earlier releases
set pin_table [file join [file dirname [info script]] pins_2_0.csv]

set file [open $pin_table]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
if {![string match "# generated *" [lindex $lines 0]]} {
  error "pins: $pin_table does not start with its generated line"
}
set columns [split [lindex $lines 1] ,]

# signal rows by name
set table_pins [dict create]
foreach line [lrange $lines 2 end] {
  set fields [split $line ,]
  if {[llength $fields] != [llength $columns]} {
    error "pins: unread line '$line' in $pin_table"
  }
  set row [dict create]
  foreach column $columns field $fields {
    dict set row $column $field
  }
  if {[dict get $row use] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $table_pins [dict get $row name]]} {
    error "pins: [dict get $row name] has more than one row in $pin_table"
  }
  dict set table_pins [dict get $row name] $row
}

# both sets of names must match
set block [ord::get_db_block]
set design_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend design_pins [$bterm getName]
  }
}
set missing {}
foreach name $design_pins {
  if {![dict exists $table_pins $name]} {
    lappend missing $name
  }
}
set extra {}
foreach name [dict keys $table_pins] {
  if {$name ni $design_pins} {
    lappend extra $name
  }
}
if {[llength $missing] > 0} {
  error "pins: [llength $missing] design pins are not in $pin_table, such as [lindex $missing 0]"
}
if {[llength $extra] > 0} {
  error "pins: [llength $extra] pins of $pin_table are not in the design, such as [lindex $extra 0]"
}

set tech [[ord::get_db] getTech]
foreach name $design_pins {
  set row [dict get $table_pins $name]
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] ne [dict get $row direction]} {
    error "pins: $name is [$bterm getIoType] in the design and [dict get $row direction] in $pin_table"
  }
  if {[llength [$bterm getBPins]] > 0} {
    error "pins: $name is already placed"
  }
  if {[dict get $row orientation] ne "N"} {
    error "pins: $name is not in orientation N in $pin_table"
  }
  set layer [$tech findLayer [dict get $row layer]]
  if {$layer eq "NULL"} {
    error "pins: $name is on [dict get $row layer], which the kit lacks"
  }

  set x [dict get $row x]
  set y [dict get $row y]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer \
    [dbu [expr {$x + [dict get $row x_low]}]] [dbu [expr {$y + [dict get $row y_low]}]] \
    [dbu [expr {$x + [dict get $row x_high]}]] [dbu [expr {$y + [dict get $row y_high]}]]
  $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM COVER COVER} [dict get $row status]]
}
puts "pins: [llength $design_pins] signal pins placed from $pin_table"
