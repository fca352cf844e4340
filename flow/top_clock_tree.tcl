# Top clock tree

source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Price the tree's wires on M5, where it is routed
set_wire_rc -clock -layer M5

# Build both trees
# Each head's clock pin is a sink whose view carries the insertion delay to its registers, so the
# builder drives the heads early by that much and their registers line up with the top's. The
# trunk runs east along the north strip, where the only rows between the heads lie.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 25.0 -root_buf BUFx24_ASAP7_75t_L
report_cts -out_file $::env(OUT)/reports/clock_tree.txt

# Read the constraints again on the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Return the mean of early and late rising arrival at a pin, in one corner
proc rise_arrival {clock_name pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock_name at $pin in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Return the insertion delay to the registers that a head's view gives, at its smallest slew
proc view_insertion {corner} {
  set lib [string map [list %CORNER% $corner] [lindex $::env(MACRO_LIBS) 0]]
  set text [read [set channel [open $lib]]]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $text -> value]} {
    error "no max_clock_tree_path in $lib"
  }
  return $value
}

# Report the top's registers against the heads' registers, at each corner
set report [open $::env(OUT)/reports/clock_arrival.txt w]
foreach corner $corners {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set total [expr {$total + [rise_arrival core_clk [get_full_name $pin] $corner]}]
    incr count
  }
  set register_mean [expr {$total / $count}]
  set insertion [view_insertion $corner]
  set heads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $head_master} {
      set arrival [rise_arrival core_clk "[$inst getName]/core_clk" $corner]
      lappend heads [format "%s %.1f" [$inst getName] [expr {$arrival + $insertion}]]
    }
  }
  set line [format "clock: %s top registers at %.1f ps, head registers at %s (view insertion %.1f ps)" \
    $corner $register_mean [join [lsort $heads] {, }] $insertion]
  puts $line
  puts $report $line
}
close $report
report_clock_skew >> $::env(OUT)/reports/clock_arrival.txt

# Repair setup, then hold at every corner
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
puts [format "clock: setup worst slack %.1f ps, tns %.1f ps; hold worst slack %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Save
write_db $::env(OUT)/6_clock_tree.odb
