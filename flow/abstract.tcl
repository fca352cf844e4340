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
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# Time on the extracted wires, so that the clock's insertion delay enters the view
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(OUT)/abstract_$corner.spef
write_spef $spef
read_spef $spef
report_clock_latency > $::env(OUT)/reports/clock_latency_$corner.txt

# Write the timing view of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT)/${design}_$corner.lib
file delete $spef

# Write the physical view once, from the slow corner's session
if {$corner eq $place_corner} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef
}
