# Timing repair on the open extraction

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set flow_dir [file dirname [file normalize [info script]]]

# Report the worst setup and hold slack under a label
proc report_slack {label} {
  puts [format "eco: open extraction, %s setup worst slack %.1f ps, tns %.1f ps; hold worst slack %.1f ps, tns %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
}

# Extract the layout in the open flow and time it on that
# The layout's own extraction read up to 23 ps more hold slack at FF than the open extraction
# that sign-off shares, on paths in and beside the north strip.
source $flow_dir/open_rc.tcl
read_open_extraction $::env(OUT)/reports/$::env(STAGE)_before
report_slack before

# Repair setup, then hold, on those parasitics
# The open extraction also read setup up to 6 ps worse than the layout's own, on the ports'
# paths into the heads, so setup is mended first and hold repair keeps its setup margin. Cells
# that stay where they are keep their wires, so only new, resized or moved cells' nets are routed
# again.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
source $::env(HOLD_REPAIR_HOOK)
repair_hold $hold_margin $hold_setup_margin
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
puts "eco: [dict size $touched] nets routed again"

# Fill the rows again and join the new cells to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Time the result on a new extraction
read_open_extraction $::env(OUT)/reports/$::env(STAGE)_after
report_slack after

# Save
write_db $::env(OUT)/$::env(STAGE).odb
