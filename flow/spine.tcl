# Clock spine balance

# Return the late rising arrival at a pin, in one corner
# Sign-off counts the port budgets from the registers' late arrival, so the spine is balanced on it.
proc rise_arrival {clock_name pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock_name at $pin in $corner"
  }
  return $late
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

# Return the mean arrival at the top's registers and at the heads' registers, in one corner
proc register_means {corner} {
  global block head_master
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set total [expr {$total + [rise_arrival core_clk [get_full_name $pin] $corner]}]
    incr count
  }
  set top_mean [expr {$total / $count}]
  set insertion [view_insertion $corner]
  set heads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $head_master} {
      set arrival [rise_arrival core_clk "[$inst getName]/core_clk" $corner]
      dict set heads [$inst getName] [expr {$arrival + $insertion}]
    }
  }
  set head_mean [expr {[tcl::mathop::+ {*}[dict values $heads]] / [dict size $heads]}]
  return [list $top_mean $head_mean $heads $insertion]
}

# Return the spine's delay cells ahead of a buffer, nearest first
proc delay_cells {inst} {
  set cells {}
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match clock_spine_delay_* [[$driver getInst] getName]]} {
    lappend cells [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $cells
}

# Put one delay cell ahead of a buffer of the spine and return the nets that it touched
proc add_delay_cell {inst} {
  global block db spine_delay_buffer
  set input [$inst findITerm A]
  set feed_net [$input getNet]
  set index 0
  while {[$block findInst "clock_spine_delay_${index}_buffer"] ne "NULL"} {
    incr index
  }
  unset_dont_touch [get_cells [$inst getName]]
  unset_dont_touch [get_nets [$feed_net getName]]
  set cell [odb::dbInst_create $block [$db findMaster $spine_delay_buffer] "clock_spine_delay_${index}_buffer"]
  set net [odb::dbNet_create $block "clock_spine_delay_$index"]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
  $input disconnect
  $input connect $net
  [$cell findITerm A] connect $feed_net
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus PLACED
  set_dont_touch [get_cells [list [$cell getName] [$inst getName]]]
  set_dont_touch [get_nets [list [$net getName] [$feed_net getName]]]
  return [list $feed_net $net]
}

# Take out the delay cell nearest ahead of a buffer of the spine and return the net that it fed from
proc remove_delay_cell {inst} {
  set cell [lindex [delay_cells $inst] 0]
  set feed_net [[$cell findITerm A] getNet]
  set net [[$cell findITerm Y] getNet]
  unset_dont_touch [get_cells [list [$cell getName] [$inst getName]]]
  unset_dont_touch [get_nets [list [$net getName] [$feed_net getName]]]
  set input [$inst findITerm A]
  $input disconnect
  [$cell findITerm A] disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  $input connect $feed_net
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [$feed_net getName]]
  return [list $feed_net]
}

# Move the later side's registers closer to the earlier side's by one delay cell
# The side that comes early loses a delay cell if it has one ahead of it, and the other side gains
# one otherwise. Returns the nets that the edit touched.
proc shift_spine {offset} {
  global block
  set hub_tap [$block findInst clock_spine_hub_buffer]
  set heads_tap [$block findInst clock_spine_heads_buffer]
  if {$offset > 0} {
    set early $hub_tap
    set late $heads_tap
  } else {
    set early $heads_tap
    set late $hub_tap
  }
  if {[llength [delay_cells $late]] > 0} {
    return [remove_delay_cell $late]
  }
  return [add_delay_cell $early]
}

# Balance the spine at one corner on estimated wires, to within half a delay cell
proc balance_spine {corner} {
  global spine_delay_limit spine_delay_step
  for {set step 0} {$step < $spine_delay_limit} {incr step} {
    estimate_parasitics -placement
    lassign [register_means $corner] top_mean head_mean
    set offset [expr {$head_mean - $top_mean}]
    puts [format "clock: %s top registers at %.1f ps, head registers at %.1f ps" $corner $top_mean $head_mean]
    if {abs($offset) < $spine_delay_step / 2.0} {
      break
    }
    shift_spine $offset
  }
}
