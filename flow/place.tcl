# Timing-driven placement and repair

source [file join [file dirname [info script]] load.tcl]

# Place again with the chains and timing weights
global_placement -timing_driven -incremental -density $place_density -pad_left 1 -pad_right 1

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
