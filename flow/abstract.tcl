# Abstract views for the level above

# Take the driving cells out of the constraints
# The timing model would count the clock port's driving cell into every arc, so the
# view is written from a copy of the constraints without it.
set source_sdc [open $::env(SDC)]
set plain_sdc $::env(OUT)/abstract_$::env(CORNER).sdc
set copy [open $plain_sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if {![string match *set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source_sdc
close $copy
set ::env(SDC) $plain_sdc
source [file join [file dirname [info script]] load.tcl]

# Write the timing view of this corner
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT)/${design}_$corner.lib

# Write the physical view once, from the slow corner's session
if {$corner eq $place_corner} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef
}
