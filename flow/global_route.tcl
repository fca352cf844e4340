# Global route

source [file join [file dirname [info script]] load.tcl]

# Route with room kept on the crowded lower layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $::env(OUT)/reports/congestion.rpt -allow_congestion -verbose

# Time on the routes
estimate_parasitics -global_routing
report_worst_slack -max > $::env(OUT)/reports/route_timing.txt
report_tns >> $::env(OUT)/reports/route_timing.txt
report_checks -path_delay max -group_path_count 5 >> $::env(OUT)/reports/route_timing.txt
puts [format "route: worst slack %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

# Save
write_db $::env(OUT)/6_global_route.odb
write_guides $::env(OUT)/6_global_route.guide
