# Detailed route

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# Fill the rows ahead of routing
# Fillers and decaps go in before the router, so that its wires keep their spacing to them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route on the global routes' guides
read_guides [file rootname $::env(FLOW_IN)].guide
detailed_route -output_drc $::env(OUT)/reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set antennas [check_antennas -report_file $::env(OUT)/reports/antenna.rpt]
puts "route: $antennas antenna violations left"

# Save
write_db $::env(OUT)/8_detail_route.odb
