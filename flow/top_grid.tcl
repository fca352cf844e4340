# Top power grid

source [file join [file dirname [info script]] load.tcl]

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
foreach {lower upper options} $strap_connects {
  add_pdn_connect -grid core -layers [list $lower $upper] {*}$options
}

# Stack vias from each head's supply pins to the straps that cross them, and tie those straps
# together over each head
foreach {cell halo connects straps} $macro_grids {
  define_pdn_grid -name grid_$cell -voltage_domains CORE -macro -cells $cell -halo $halo
  foreach {layer strap} $straps {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid grid_$cell -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  foreach {lower upper options} $connects {
    add_pdn_connect -grid grid_$cell -layers [list $lower $upper] {*}$options
  }
}
pdngen

# Check and save
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUT)/2_grid.odb
