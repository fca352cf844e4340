# Hold repair

# Repair hold on the global routes with the layout tool's own command
# By default the repair also pads ends that meet the margin narrowly, and on the top that doubled
# the delay that each chain needed. Where a level's settings set hold_pad_missed_only, only ends
# below the margin are padded. Cells named in hold_delay_cells serve this repair alone.
proc repair_hold {hold_margin setup_margin} {
  set options {}
  if {[info exists ::hold_pad_missed_only] && $::hold_pad_missed_only} {
    lappend options -hold_missed_only
  }
  set delay_cells {}
  if {[info exists ::hold_delay_cells]} {
    set delay_cells [get_lib_cells $::hold_delay_cells]
    unset_dont_use $delay_cells
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$options
  if {[llength $delay_cells] > 0} {
    set_dont_use $delay_cells
  }
}

# Options for hold repair on the routed layout
proc routed_hold_args {} {
  if {[info exists ::hold_pad_missed_only] && $::hold_pad_missed_only} {
    return {-hold_missed_only}
  }
  return {}
}
