# Timing repair on the routed layout

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] spine.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Report the worst setup and hold slack under a label
proc report_slack {label} {
  puts [format "eco: %s setup worst slack %.1f ps, tns %.1f ps; hold worst slack %.1f ps, tns %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
}

# Time the routed layout on extracted wires
# The extraction is written out and read back for each corner, since only that annotates every
# net, the spine's long runs included. The constraints are read again on the extracted clock
# tree, so that the port budgets count from the registers' mean arrival as sign-off reads it.
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
proc read_extraction {} {
  global extract_args session_corners
  extract_parasitics {*}$extract_args
  write_spef $::env(OUT)/reports/$::env(STAGE).spef
  foreach session_corner $session_corners {
    read_spef -corner $session_corner $::env(OUT)/reports/$::env(STAGE).spef
  }
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
read_extraction
report_slack before

# Free the rows that the fillers hold
remove_fillers

# Balance the clock spine on the extracted wires, routing each step
# Each step moves one delay cell at the spine's root and routes the nets that it touched. The
# offset is read on the open extraction that sign-off shares, because the layout's own extraction
# read it 5.6 ps smaller at SS and kept a layout whose heads trailed the top's registers by more
# than half a delay cell. The repair below keeps the layout's own extraction.
set shift_mode [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"}]
if {[info exists eco_spine_rounds] && !$shift_mode} {
  source [file join [file dirname [info script]] open_rc.tcl]
  set slow_corner [lindex $corners 0]
  for {set round 0} {$round < $eco_spine_rounds} {incr round} {
    read_open_extraction $::env(OUT)/reports/$::env(STAGE)_spine_$round
    lassign [register_means $slow_corner] top_mean head_mean
    set offset [expr {$head_mean - $top_mean}]
    puts [format "eco: %s top registers at %.1f ps, head registers at %.1f ps on the open extraction" $slow_corner $top_mean $head_mean]
    if {abs($offset) < $spine_delay_step / 2.0} {
      break
    }
    global_route -start_incremental
    set touched [shift_spine $offset]
    detailed_placement
    foreach net $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  }
  read_extraction
  report_slack balanced
}

# Repair setup, hold and limits, routing again after each round
# The repair comes from a hook of the tool setup, since each layout tool has its own. In shift mode
# only removal and hold on the paths from the reset ports are mended, by delay cells ahead of the
# pins they reach: the synchronizers' reset pins, and the reset trunks' data pins, which
# test_mode feeds from the ports straight. The other stages hold the functional constraints, where
# the resets are asynchronous and keep no hold check, while in shift mode the tester drives them as
# synchronous inputs. Other hold paths of shift mode are those of functional use, whose repair also
# times setup.
if {$shift_mode} {
  set sync_pins {}
  set sync_cells [get_cells -quiet $reset_sync_cells]
  if {[llength $sync_cells] > 0} {
    set sync_pins [get_pins -quiet -of_objects $sync_cells -filter "name == RESETN"]
  }
  if {[llength $reset_ports] > 0} {
    set sync_names [lmap pin $sync_pins {get_full_name $pin}]
    foreach pin [get_fanout -from [get_ports $reset_ports] -endpoints_only -flat] {
      if {[get_full_name $pin] ni $sync_names} {
        lappend sync_pins $pin
      }
    }
  }
  puts "eco: [llength $sync_pins] pins on the paths from the reset ports"
  for {set round 0} {$round < $eco_reset_rounds} {incr round} {
    set short {}
    foreach pin $sync_pins {
      set slack [get_property $pin slack_min]
      if {$slack < $reset_removal_margin} {
        dict lappend short [get_name [get_nets -of_objects $pin]] [list $pin $slack]
      }
    }
    if {[llength $short] == 0} {
      break
    }
    global_route -start_incremental
    set touched {}
    dict for {net_name entries} $short {
      set pins [lmap entry $entries {lindex $entry 0}]
      set worst [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
      set count [expr {int(ceil(($reset_removal_margin - $worst) / $reset_delay_step))}]
      lappend touched [$block findNet $net_name]
      set sync_inst [$block findInst [get_full_name [get_cells -of_objects [lindex $pins 0]]]]
      lassign [$sync_inst getLocation] x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $reset_delay_buffer -load_pins $pins -location $location \
          -buffer_name reset_delay -net_name reset_delay
        lappend touched [$block findNet [get_full_name [get_nets -of_objects [lindex $pins 0]]]]
      }
      puts [format "eco: %d delay cells ahead of %d reset pins on %s, worst slack %.1f ps" \
        $count [llength $pins] $net_name $worst]
    }
    detailed_placement
    foreach net $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    read_extraction
  }
} else {
  source $::env(HOLD_REPAIR_HOOK)
  source $::env(ROUTED_REPAIR_HOOK)
  repair_routed_layout $eco_rounds $setup_margin $hold_margin $extract_args
}
report_slack after

# Fill the rows again and join the new cells to the supplies
# The blockages beside the fixed scan cells only kept legalization off their padding sites. Left
# empty, those sites cut each fixed cell's n-well off from the row's taps, so they are filled too.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save
write_db $::env(OUT)/$::env(STAGE).odb
