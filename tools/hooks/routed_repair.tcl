# Routed-layout repair

# Repair setup, hold and limits on the routed layout with the layout tool's own command
# It extracts after each round, routes only what the round changed and takes back a round
# that loses slack.
proc repair_routed_layout {rounds setup_margin hold_margin extract_args} {
  set hold_args {}
  if {[info procs routed_hold_args] ne ""} {
    set hold_args [routed_hold_args]
  }
  if {[llength $hold_args] > 0} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
      -extract_args $extract_args -hold_args $hold_args
  } else {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
      -extract_args $extract_args
  }
}
