# Clock tree

source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_name [get_name [lindex [all_clocks] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]

# Take the macros' clock pins off the register tree
# The tree builder would balance the macros against the registers. They are hung back below
# on earlier taps, so that their clock leads the registers' by about their input hold.
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "clock: [llength $macro_pins] macro clock pins taken off the tree"

# Build the register tree
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -root_buf $clock_root_buffer
report_cts -out_file $::env(OUT)/reports/clock_tree.txt

# Read the constraints again on the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Return the mean of early and late rising arrival at a pin, in one corner
proc rise_arrival {pin corner} {
  global clock_name
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival at $pin in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Return the mean rising arrival at the registers' clock pins, in one corner
proc register_arrival {corner} {
  global clock_name
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set inst [get_full_name [$pin instance]]
    if {[get_property [$pin instance] is_macro] || [string match *icg* $inst]} {
      continue
    }
    set total [expr {$total + [rise_arrival [get_full_name $pin] $corner]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Find the tree's nets, with their drivers' place and arrival at the hold corner
set hold_corner [lindex $corners end]
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  set pin_name "[$inst getName]/[[$driver getMTerm] getName]"
  lappend taps [list $net [rise_arrival $pin_name $hold_corner] $x $y]
}
set register_mean [register_arrival $hold_corner]
set target [expr {$register_mean - $macro_clock_advance}]
puts [format "clock: %d taps, registers at %.1f ps in %s, macros aimed at %.1f ps" \
  [llength $taps] $register_mean $hold_corner $target]

# Group the macros' clock pins by row, then by the pin channel that they share
set rows [dict create]
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend rows [lindex [[$iterm getInst] getLocation] 1] [list $x $y $iterm]
}
set groups {}
foreach row [lsort -integer [dict keys $rows]] {
  set pins [lsort -integer -index 0 [dict get $rows $row]]
  for {set first 0} {$first < [llength $pins]} {incr first $macro_clock_group} {
    lappend groups [lrange $pins $first [expr {$first + $macro_clock_group - 1}]]
  }
}

# Return the mean rising arrival at a group of macro pins
proc group_arrival {members corner} {
  set total 0.0
  foreach member $members {
    set iterm [lindex $member 2]
    set total [expr {$total + [rise_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $corner]}]
  }
  return [expr {$total / [llength $members]}]
}

# Hang each group on a buffer of its own, fed from a tap of the register tree
# A second buffer sits beside the tap's driver and carries the long wire, so that the register
# tree sees one small load more. Each try takes the branch's delay from the one before and
# moves to a tap that makes up the difference; the try closest to the aim is kept.
set db [ord::get_db]
set group_master [$db findMaster $macro_clock_buffer]
set feed_master [$db findMaster $macro_clock_feed_buffer]
set macro_branch {}
set index 0
foreach members $groups {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  set center_x [expr {$sum_x / [llength $members]}]
  set center_y [expr {$sum_y / [llength $members]}]
  set group_net [odb::dbNet_create $block "macro_clock_$index"]
  set feed_net [odb::dbNet_create $block "macro_clock_feed_$index"]
  $group_net setSigType CLOCK
  $feed_net setSigType CLOCK
  foreach member $members {
    [lindex $member 2] connect $group_net
  }
  set group_buffer [odb::dbInst_create $block $group_master "macro_clock_buffer_$index"]
  [$group_buffer findITerm Y] connect $group_net
  [$group_buffer findITerm A] connect $feed_net
  $group_buffer setLocation $center_x $center_y
  $group_buffer setPlacementStatus PLACED
  set feed_buffer [odb::dbInst_create $block $feed_master "macro_clock_feed_buffer_$index"]
  [$feed_buffer findITerm Y] connect $feed_net
  $feed_buffer setPlacementStatus PLACED
  lappend macro_branch $group_buffer $group_net $feed_buffer $feed_net
  set input [$feed_buffer findITerm A]
  set branch_delay $macro_clock_branch_guess
  set used {}
  set best_error 1e9
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set choice ""
    set least 1e9
    foreach tap $taps {
      lassign $tap net arrival x y
      if {[lsearch -exact $used [$net getName]] >= 0} {
        continue
      }
      set distance [expr {(abs($x - $center_x) + abs($y - $center_y)) / double($dbu)}]
      set cost [expr {abs($arrival + $branch_delay - $target) + $macro_clock_distance_cost * $distance}]
      if {$cost < $least} {
        set least $cost
        set choice $tap
      }
    }
    lassign $choice tap_net tap_arrival tap_x tap_y
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tap_net
    $feed_buffer setLocation $tap_x $tap_y
    lappend used [$tap_net getName]
    estimate_parasitics -placement
    set arrival [group_arrival $members $hold_corner]
    set branch_delay [expr {$arrival - $tap_arrival}]
    if {abs($arrival - $target) < $best_error} {
      set best_error [expr {abs($arrival - $target)}]
      set best [list $tap_net $tap_x $tap_y $arrival]
    }
    if {$best_error < 4.0} {
      break
    }
  }
  lassign $best tap_net tap_x tap_y arrival
  if {[$input getNet] ne $tap_net} {
    $input disconnect
    $input connect $tap_net
    $feed_buffer setLocation $tap_x $tap_y
  }

  # Size the feed buffer to come closer still
  set best_master $feed_master
  foreach name $macro_clock_feed_sizes {
    $feed_buffer swapMaster [$db findMaster $name]
    estimate_parasitics -placement
    set sized [group_arrival $members $hold_corner]
    if {abs($sized - $target) < abs($arrival - $target)} {
      set arrival $sized
      set best_master [$feed_buffer getMaster]
    }
  }
  $feed_buffer swapMaster $best_master
  puts [format "clock: macro group %d on %s through %s, at %.1f ps" \
    $index [$tap_net getName] [$best_master getName] $arrival]
  incr index
}

# Keep the macro branches as built, and legalize their buffers
foreach {group_buffer group_net feed_buffer feed_net} $macro_branch {
  set_dont_touch [get_cells [list [$group_buffer getName] [$feed_buffer getName]]]
  set_dont_touch [get_nets [list [$group_net getName] [$feed_net getName]]]
}
detailed_placement

# Read the constraints again with the macro branches in place
# The port budgets count from a register at the mean arrival when they are read, and the new
# branches' loads move the tree under it. Hold repair on stale budgets added four buffers to each
# north input, which setup at the slow corner then paid for.
estimate_parasitics -placement
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Report the tree before repair
estimate_parasitics -placement
set report [open $::env(OUT)/reports/clock_arrival.txt w]
foreach corner $corners {
  set register_mean [register_arrival $corner]
  set macro_mean 0.0
  foreach iterm $macro_pins {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set macro_mean [expr {$macro_mean + [rise_arrival $pin_name $corner] / [llength $macro_pins]}]
  }
  set line [format "clock: %s registers at %.1f ps, macros at %.1f ps, %.1f ps ahead" \
    $corner $register_mean $macro_mean [expr {$register_mean - $macro_mean}]]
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
