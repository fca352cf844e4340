# Timing-driven placement and repair

source [file join [file dirname [info script]] load.tcl]

# Place again with the chains and timing weights
global_placement -timing_driven -incremental -density $place_density -pad_left 1 -pad_right 1

# Leave alone the short nets from a port straight to a block pin
# No rows lie under the heads, so a buffer on such a net would be placed far away in the hub or
# the north strip and would lengthen the net many times over.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set direct 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![[[lindex $iterms 0] getInst] isBlock]} {
    continue
  }
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
  if {$found && $distance < $direct_net_length * $dbu} {
    set_dont_touch [get_nets [$net getName]]
    incr direct
  }
}
puts "place: $direct nets from ports straight to block pins left unbuffered"

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
buffer_ports
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
improve_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max > $::env(OUT)/reports/place_timing.txt
report_tns >> $::env(OUT)/reports/place_timing.txt
report_checks -path_delay max -group_path_count 5 >> $::env(OUT)/reports/place_timing.txt
report_design_area
puts [format "place: worst slack %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

# Save
write_db $::env(OUT)/5_place.odb
write_def $::env(OUT)/5_place.def
