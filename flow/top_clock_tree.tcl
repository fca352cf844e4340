# Top clock tree

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] spine.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm $clock_port] getNet]

# Sort the clock's loads into head clock pins and the top's own sinks
set head_pins {}
set hub_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $head_master} {
    lappend head_pins $iterm
  } else {
    lappend hub_sinks $iterm
  }
}
puts "clock: [llength $head_pins] head clock pins, [llength $hub_sinks] sinks of the top's own"

# Spine buffers stand in the top row, which runs whole along the north strip
set spine_y 0
foreach row [$block getRows] {
  set spine_y [expr {max($spine_y, [lindex [$row getOrigin] 1])}]
}
set spine_y [expr {double($spine_y) / $dbu}]

# Place a spine buffer and hang the given loads on its output
proc spine_buffer {name master x loads {y ""}} {
  global block db dbu spine_y spine_cells
  if {$y eq ""} {
    set y $spine_y
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend spine_cells $inst
  return $inst
}

# Drive a buffer's input from a point a distance away, through repeaters on long runs
proc spine_edge {name child child_x parent_x} {
  global spine_buffer spine_segment
  set length [expr {abs($child_x - $parent_x)}]
  set repeaters [expr {int(ceil($length / $spine_segment)) - 1}]
  set load [$child findITerm A]
  for {set step $repeaters} {$step >= 1} {incr step -1} {
    set x [expr {$parent_x + ($child_x - $parent_x) * $step / double($repeaters + 1)}]
    set repeater [spine_buffer "${name}_repeat_$step" $spine_buffer $x [list $load]]
    set load [$repeater findITerm A]
  }
  return $load
}

# Build a branch of the spine over the given head pins, sorted west to east
# Each node sits midway between the two halves below it, so every head's pin is reached
# through the same count of buffers and the same length of wire.
proc spine_branch {name pins} {
  global spine_buffer spine_leaf_buffer
  if {[llength $pins] == 1} {
    set pin [lindex $pins 0]
    lassign [$pin getAvgXY] found x y
    set x [expr {double($x) / $::dbu}]
    set inst [spine_buffer "clock_[[$pin getInst] getName]" $spine_leaf_buffer $x [list $pin]]
    return [list $inst $x]
  }
  set half [expr {[llength $pins] / 2}]
  lassign [spine_branch "${name}_0" [lrange $pins 0 [expr {$half - 1}]]] west_inst west_x
  lassign [spine_branch "${name}_1" [lrange $pins $half end]] east_inst east_x
  set x [expr {($west_x + $east_x) / 2.0}]
  set loads [list [spine_edge "${name}_0" $west_inst $west_x $x] [spine_edge "${name}_1" $east_inst $east_x $x]]
  return [list [spine_buffer $name $spine_buffer $x $loads] $x]
}

# Build the heads' branches
set sorted_pins {}
foreach pin $head_pins {
  lassign [$pin getAvgXY] found x y
  lappend sorted_pins [list $x $pin]
}
set sorted_pins [lmap entry [lsort -integer -index 0 $sorted_pins] {lindex $entry 1}]
set spine_cells {}
lassign [spine_branch clock_spine_heads $sorted_pins] heads_inst root_x

# Hang the top's own sinks on a tap beside the heads' branch, then join both at the root
set hub_tap [spine_buffer clock_spine_hub $spine_buffer $root_x $hub_sinks]
set root [spine_buffer clock_spine_root $spine_buffer $root_x [list [$heads_inst findITerm A] [$hub_tap findITerm A]]]

# Run the trunk from the west port along the strip to the root
set port_box [[$block findBTerm $clock_port] getBBox]
set port_x [expr {double([$port_box xMax]) / $dbu}]
set port_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set trunk_load [spine_edge clock_spine_trunk $root $root_x $port_x]
set entry [spine_buffer clock_spine_entry $spine_buffer [expr {$port_x + 1.0}] [list $trunk_load] $port_y]
[$entry findITerm A] connect $clock_net
puts [format "clock: spine of %d buffers from the port to the root at x %.1f um, y %.1f um" \
  [llength $spine_cells] $root_x $spine_y]

# Keep the spine as built, but for the hub tap's net, which the tree builder takes over
set spine_nets {}
foreach inst $spine_cells {
  set net [[$inst findITerm Y] getNet]
  if {$inst ne $hub_tap} {
    lappend spine_nets [$net getName]
  }
}
set_dont_touch [get_cells [lmap inst $spine_cells {$inst getName}]]
set_dont_touch [get_nets $spine_nets]
detailed_placement

# Hang the top's clock gates on one branch
# Left among the hub's other sinks, the gates of consecutive warp stages parted at the hub tap, and
# about 290 ps of each one's clock path at FF paid the derates with no common part to take back.
# Behind one buffer at their centroid they part inside that buffer's own tree.
set hub_net [$block findNet clock_spine_hub]
set gate_pins {}
set gate_x 0.0
set gate_y 0.0
foreach iterm [$hub_net getITerms] {
  set inst [$iterm getInst]
  if {[string match $clock_gate_master [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
    lappend gate_pins [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    lassign [$inst getLocation] x y
    set gate_x [expr {$gate_x + $x}]
    set gate_y [expr {$gate_y + $y}]
  }
}
set gate_count [llength $gate_pins]
set gate_location [list [expr {$gate_x / $gate_count / $dbu}] [expr {$gate_y / $gate_count / $dbu}]]
insert_buffer -buffer_cell $clock_gate_buffer -load_pins $gate_pins -location $gate_location \
  -buffer_name clock_gates -net_name clock_gates
detailed_placement
puts [format "clock: %d clock gates behind one buffer at x %.1f um, y %.1f um" $gate_count {*}$gate_location]

# Build the top's own tree below the hub tap, and the fabric clock's tree
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -root_buf $clock_root_buffer
report_cts -out_file $::env(OUT)/reports/clock_tree.txt

# Read the constraints again on the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Balance the top's registers against the heads' at the slow corner
# The heads' registers lie behind their own trees, so the side that comes early gets delay cells
# at the root, where they are common to all of its registers.
set slow_corner [lindex $corners 0]
balance_spine $slow_corner
detailed_placement

# Read the constraints again with the spine balanced
estimate_parasitics -placement
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Report the top's registers against the heads' registers, at each corner
estimate_parasitics -placement
set report [open $::env(OUT)/reports/clock_arrival.txt w]
foreach corner $corners {
  lassign [register_means $corner] top_mean head_mean heads insertion
  set line [format "clock: %s top registers at %.1f ps, head registers at %.1f ps (%s; view insertion %.1f ps)" \
    $corner $top_mean $head_mean [join [lmap {name value} $heads {format "%s %.1f" $name $value}] {, }] $insertion]
  puts $line
  puts $report $line
}
close $report
report_clock_skew >> $::env(OUT)/reports/clock_arrival.txt

# Repair setup
# Hold waits for the global routes. On the estimates of this stage the paths between the heads
# and the hub took hold buffers that the extracted layout did not need (up to 18 on a path, with
# 170 ps of hold to spare at FF), and setup then paid for them.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_latency > $::env(OUT)/reports/clock_timing.txt
report_worst_slack -max >> $::env(OUT)/reports/clock_timing.txt
report_worst_slack -min >> $::env(OUT)/reports/clock_timing.txt
report_tns >> $::env(OUT)/reports/clock_timing.txt
report_checks -path_delay max -group_path_count 5 >> $::env(OUT)/reports/clock_timing.txt
report_checks -path_delay min -group_path_count 5 >> $::env(OUT)/reports/clock_timing.txt
report_design_area
puts [format "clock: setup worst slack %.1f ps, tns %.1f ps; hold worst slack %.1f ps before repair" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Save
write_db $::env(OUT)/6_clock_tree.odb
