# Global route

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# Route with a fifth of every signal layer's tracks kept free
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $::env(OUT)/reports/congestion.rpt -allow_congestion -verbose

# Repair slew and load, then setup, then hold at every corner, on the routes
# Setup repair after the tree rebuffers some of the high-fanout nets, scan_en among them, and
# can leave their far pins over the slew limit.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
source $::env(HOLD_REPAIR_HOOK)
repair_hold $hold_margin $hold_setup_margin

# Buffer the test controls with their case analysis lifted
# Held constant, their nets show repair no slew, and shift mode then drives thousands of
# scan-enable pins through whatever buffers timing repair left on them. The SDC is read again
# afterwards to restore the mode.
if {[info exists case_ports]} {
  unset_case_analysis [get_ports $case_ports]
  repair_design
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(OUT)/reports/congestion_repaired.rpt

# Time on the routes
estimate_parasitics -global_routing
report_clock_latency > $::env(OUT)/reports/route_timing.txt
report_worst_slack -max >> $::env(OUT)/reports/route_timing.txt
report_worst_slack -min >> $::env(OUT)/reports/route_timing.txt
report_tns >> $::env(OUT)/reports/route_timing.txt
report_checks -path_delay max -group_path_count 5 >> $::env(OUT)/reports/route_timing.txt
report_checks -path_delay min -group_path_count 5 >> $::env(OUT)/reports/route_timing.txt
report_design_area
puts [format "route: setup worst slack %.1f ps, tns %.1f ps; hold worst slack %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Save
write_db $::env(OUT)/7_global_route.odb
write_guides $::env(OUT)/7_global_route.guide
