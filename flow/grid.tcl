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

# Move each hardened block onto the tracks of its pin layers
# A block whose origin lies off the M5 pitch across or the M4 pitch up leaves every one of its pins
# without an access point for the router (DRT-0073). The shift is under half a pitch, well inside
# the block's halo.
if {[info exists head_master]} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] origin count step_x
  lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] origin count step_y
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $head_master} {
      continue
    }
    lassign [$inst getLocation] x y
    set snapped_x [expr {round(double($x) / $step_x) * $step_x}]
    set snapped_y [expr {round(double($y) / $step_y) * $step_y}]
    if {$snapped_x != $x || $snapped_y != $y} {
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation $snapped_x $snapped_y
      $inst setPlacementStatus $status
      incr moved
    }
  }
  puts "grid: $moved blocks moved onto the M5 and M4 tracks"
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
  define_pdn_grid -name grid_$cell -voltage_domains CORE -macro -cells $cell -halo [list $halo $halo $halo $halo]
  foreach {lower upper cut_pitch} $layers {
    connect_layers grid_$cell $lower $upper $cut_pitch
  }
}
pdngen

# Check and save
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUT)/2_grid.odb
