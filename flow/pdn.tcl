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
