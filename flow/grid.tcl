# Power grid

source [file join [file dirname [info script]] load.tcl]

# Join two layers, with an own via pitch where the deck needs one
proc connect_layers {grid lower upper cut_pitch} {
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid $grid -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} $straps {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
foreach {lower upper cut_pitch} $strap_connects {
  connect_layers core $lower $upper $cut_pitch
}

# Join each macro's supply pins to the straps above it
foreach {cell halo layers} $macro_grids {
  if {[llength $halo] == 1} {
    set halo [list $halo $halo $halo $halo]
  }
  define_pdn_grid -name grid_$cell -voltage_domains CORE -macro -cells $cell -halo $halo
  foreach {lower upper cut_pitch} $layers {
    connect_layers grid_$cell $lower $upper $cut_pitch
  }
}
pdngen

# Check and save
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUT)/2_grid.odb
